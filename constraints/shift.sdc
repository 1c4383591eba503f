# Loupe-AWB scan shift mode

# Core clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock from the tester
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 70 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# The two clock ports may arrive up to 20 ps apart, so paths between the clocks carry 20 ps more uncertainty
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 90
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 55
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 28
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 28

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan on
# scan_en is held high for the whole shift, which selects the scan input of every scan flop. Note that OpenSTA
# passes no clock edge through a clock gate whose test pin is held at 1, so a plain OpenSTA session shows the gated
# registers as unclocked in this mode. Sign-off times them.
set_case_analysis 1 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM models have a typical view only, so their delays are derated 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Budget the scan ports against the core clock
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set_input_delay {*}$clk_arrival -max 2500 [get_ports scan_in*]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_arrival -max 2500 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0 [get_ports scan_out*]

# Keep the functional port budgets, which the shift clock meets easily
set pixel_inputs [get_ports -filter "direction == input" pix_*]
set pixel_outputs [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$clk_arrival -max 530 $pixel_inputs
set_input_delay {*}$clk_arrival -min 0 $pixel_inputs
set_output_delay {*}$clk_arrival -max 530 $pixel_outputs
set_output_delay {*}$clk_arrival -min 0 $pixel_outputs

set axi_arrival [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_arrival -max 1180 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 1180 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# Bound the resets
# Each reset pin feeds only the first stage of its synchronizer and is bounded as in functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer accepts a reset edge at any time, so the reset pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# The AXI reset pin is bounded as in functional mode.
set_max_delay 2352 -ignore_clock_latency -from [get_ports axi_rst_n]
# Its synchronizer likewise needs no hold check on the pin.
set_false_path -hold -from [get_ports axi_rst_n]
