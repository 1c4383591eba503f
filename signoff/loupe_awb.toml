# Loupe-AWB sign-off configuration
include = "signoff/loupe_awb.limits.toml"
design = "design.json"

# Both clocks come from one source outside the block, edges aligned
related_clocks = [["clk", "axi_clk"]]

# Activity for power from the sustained full-rate run
[power]
workload = "test=workload"

# Kit SRAMs: grid banks and line memory
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Scan chains are stitched in the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_en is 0 in functional mode"

# Views from the flow
[files]
synth = "build/flow/synth.v"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clock and reset pins are driven like the other ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "axi_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"

# Scan ports in functional mode, and functional ports in shift mode, keep the tester's drive and load
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

