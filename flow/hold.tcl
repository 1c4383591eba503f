# Loupe-AWB shift-mode hold repair

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

set stage $::env(HOLD_STAGE)
read_kit_corners
read_db $build_dir/${stage}_func.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Read the shift constraints
# The functional constraints leave scan_in without a hold check, so the scan inputs get their hold repair here.
# scan_en is freed as in the functional repairs, because OpenSTA passes no clock through a clock gate whose test
# pin is held at 1, which would leave the gated registers' scan links unchecked.
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_clock_latency -source $axi_routed_shift [get_clocks axi_clk]
set_port_hold_margin shift
unset_case_analysis [get_ports scan_en]
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate the wires
if {$stage eq "7_grt"} {
  set_routing_adjustments
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair hold at both corners
set cells_before [llength [$block getInsts]]
if {$stage eq "7_grt"} {
  global_route -start_incremental
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use $hold_cells
detailed_placement
set overflow "not routed"
if {$stage eq "7_grt"} {
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set overflow [route_overflow [utl::teeStringEnd]]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
global_connect
with_output_to_variable placement_messages {check_placement -verbose}
puts -nonewline $placement_messages
if {[regexp {\[(WARNING|ERROR) } $placement_messages]} {
  utl::error FLW 801 "check_placement found errors."
}
check_supplies

# Report
set added [expr {[llength [$block getInsts]] - $cells_before}]
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
with_output_to_variable timing_paths {
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
set report [open $build_dir/reports/${stage}_shift_hold.rpt w]
puts $report "Shift-mode hold repair of $top_name after $stage, scan_en free, slow and fast corners"
puts $report [format "worst hold before %.1f ps, after %.1f ps, %d cells added" $before $after $added]
puts $report "global routing overflow: $overflow"
puts $report $timing_paths
close $report
puts [format "hold: shift mode worst hold before %.1f ps, after %.1f ps, %d cells added" $before $after $added]

write_db $build_dir/$stage.odb
puts "hold: wrote $build_dir/$stage.odb"
