# Loupe-AWB global routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/trees.tcl

read_kit_corners
read_db $build_dir/6_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_clock_latency -source $axi_routed_shift [get_clocks axi_clk]
set_port_hold_margin func
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on M2 to M7
# The reserved M7 tracks carry routing obstructions from the floorplan, so the router leaves them free.
set_routing_adjustments

pin_access
utl::teeStringBegin
global_route -congestion_report_file $build_dir/reports/7_congestion.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]
set overflow [route_overflow $messages]
puts "grt: first pass overflow $overflow"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed wires
# scan_en is left free, as after the tree, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/7_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_gate_cloning
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 5
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/7_congestion_timing.rpt

# Bound the reset tree and repair slew and capacitance again
# The timing repairs resize and remove buffers after the first electrical repair. In the build of commit 28f780d they
# left one BUFx24 driving 57 pixel output gates over 51 um, at 484 ps of slew. Each reset leaf net is therefore cut
# into groups of at most 24 loads within 40 um, and slew and capacitance are repaired on the final routes. Setup and
# then hold are repaired once more for the new buffers.
# In the closure build of commit 31299df, five nets on which one INVx1 drives gates over 111 um met the slew limit
# by global-route estimate and reached 393 ps at SS once extracted (limit 320 ps), and one pin 23.69 fF (limit
# 23.04). The last electrical repair therefore keeps the margins set in setup.tcl.
global_route -start_incremental
bound_reset_tree 40 24 BUFx4_ASAP7_75t_L
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 5
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/7_congestion_final.rpt
set messages [utl::teeStringEnd]
set overflow [route_overflow $messages]
set_case_analysis 0 [get_ports scan_en]
global_connect
with_output_to_variable placement_messages {check_placement -verbose}
puts -nonewline $placement_messages
if {[regexp {\[(WARNING|ERROR) } $placement_messages]} {
  utl::error FLW 701 "check_placement found errors."
}

# Report
estimate_parasitics -global_routing
with_output_to_variable timing_summary {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}
puts -nonewline $timing_summary
with_output_to_variable timing_paths {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set report [open $build_dir/reports/7_grt.rpt w]
puts $report "Global routing of $top_name, func mode, slow and fast corners, global-route parasitics"
puts $report "overflow after repair: $overflow"
puts $report $timing_summary
puts $report $electrical
puts $report $timing_paths
close $report
puts "grt: overflow after repair $overflow"

write_db $build_dir/7_grt_func.odb
puts "grt: wrote $build_dir/7_grt_func.odb"
