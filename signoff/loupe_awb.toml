# Loupe-AWB sign-off configuration
include = "signoff/loupe_awb.limits.toml"
design = "design.json"

# Both clocks come from one source outside the block, edges aligned
related_clocks = [["clk", "axi_clk"]]

# Activity for power from the sustained full-rate run
[power]
workload = "test=workload"
# Bumps: each rail every 50 um in both directions, fed on its nearest M9 strap (printed by scripts/bump_points.tcl)
sources.VDD = [["M9", 17.160, 14.660], ["M9", 61.960, 14.660], ["M9", 112.360, 14.660], ["M9", 162.760, 14.660], ["M9", 17.160, 64.660], ["M9", 61.960, 64.660], ["M9", 112.360, 64.660], ["M9", 162.760, 64.660]]
sources.VSS = [["M9", 42.360, 39.660], ["M9", 87.160, 39.660], ["M9", 137.560, 39.660], ["M9", 42.360, 89.660], ["M9", 87.160, 89.660], ["M9", 137.560, 89.660]]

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
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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


# Reset inputs
# Each reset is sampled by a two-flop synchronizer in its own domain, and every register behind it has a synchronous
# reset.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by its own two-flop synchronizer"

# Register map bits that no register has
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]",
  "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "responses are OKAY or SLVERR only, and no register holds read bits 26 to 29 or 31 (ID sets bit 30)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[28]",
  "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, and no writable register holds bits 28 to 31"
