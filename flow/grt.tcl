# Loupe-AWB global routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_kit_corners
read_db $build_dir/6_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on M2 to M7
# The reserved M7 tracks carry routing obstructions from the floorplan, so the router leaves them free.
# M2 and M3 keep more room for pin access. With 0.25 on every layer, M2 was 37% used and the first
# detailed-routing pass left 4,890 end-of-line markers on M2, while M4 to M7 stayed below 20% used.
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
# Read the total overflow from the router's congestion table
# The router reports through the logger, so its messages are teed into a string.
proc route_overflow {messages} {
  set overflow ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    utl::error FLW 702 "No congestion table in the router's messages."
  }
  return $overflow
}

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
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 5
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/7_congestion_timing.rpt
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

write_db $build_dir/7_grt.odb
puts "grt: wrote $build_dir/7_grt.odb"
