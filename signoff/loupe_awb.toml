# Loupe-AWB sign-off configuration
include = "signoff/loupe_awb.limits.toml"
design = "design.json"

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
