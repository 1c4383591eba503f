{
  "top": "loupe_awb",
  "files": [
    "rtl/loupe_awb.v",
    "rtl/loupe_axi.v",
    "rtl/loupe_csa_tree.v",
    "rtl/loupe_delay.v",
    "rtl/loupe_front.v",
    "rtl/loupe_gain.v",
    "rtl/loupe_icg.v",
    "rtl/loupe_in.v",
    "rtl/loupe_out.v",
    "rtl/loupe_regs.v",
    "rtl/loupe_smooth_h.v",
    "rtl/loupe_smooth_v.v",
    "rtl/loupe_sram_256x32.v",
    "rtl/loupe_sram_256x64.v",
    "rtl/loupe_sync.v",
    "rtl/loupe_tile.v",
    "rtl/loupe_weight.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loupe_awb_tb",
    "files": [
      "tb/loupe_awb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=weights",
      "+test=widths",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=commit",
      "+test=errors",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/loupe_awb_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
