# Loupe-AWB functional mode

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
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

# Hold scan off
# scan_en is tied low in functional mode, which selects the data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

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

# Budget the pixel ports against the core clock
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pixel_inputs [get_ports -filter "direction == input" pix_*]
set pixel_outputs [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$clk_arrival -max 530 $pixel_inputs
set_input_delay {*}$clk_arrival -min 0 $pixel_inputs
set_output_delay {*}$clk_arrival -max 530 $pixel_outputs
set_output_delay {*}$clk_arrival -min 0 $pixel_outputs

# Budget the AXI ports against the AXI clock
set axi_arrival [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_arrival -max 1180 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 1180 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# Bound the resets
# Each reset pin feeds only the first stage of its synchronizer. It is bounded to one period of its clock, so the
# reset takes effect within the two or three edges that the interface states.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer accepts a reset edge at any time, so the reset pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# The AXI reset is bounded to one AXI clock period for the same reason.
set_max_delay 2352 -ignore_clock_latency -from [get_ports axi_rst_n]
# Its synchronizer likewise needs no hold check on the pin.
set_false_path -hold -from [get_ports axi_rst_n]

# Bound the scan ports
# The scan ports reach the logic only once the chains are stitched after placement, so before that there is no path to
# bound and these constraints are left out.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
  # Nothing samples scan_in in functional mode, so it has no budget here. One core clock period keeps it timed.
  set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_in*]
  # scan_in is static in functional mode, so it has no hold requirement.
  set_false_path -hold -from [get_ports scan_in*]
  # scan_out needs no bound here: each is ANDed with scan_en, which holds it low in functional mode.
}
