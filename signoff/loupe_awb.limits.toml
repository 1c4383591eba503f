# Loupe-AWB sign-off limits
kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# AXI clock, divided by two outside the block
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

# Pixel stream to neighbouring ISP stages
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# AXI4-Lite over the far interconnect
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan ports from the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SRAM power for the static drop analysis
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.4 }

# One pixel per cycle at 850 MHz
[[goal]]
figure = "bench_throughput_mpix_s"
min = 850.0

# Fixed input-to-output latency
[[goal]]
figure = "bench_latency_cycles"
max = 32

# Outline fixed at RTL freeze: 178.518 x 119.012 um, 3:2, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 21246
