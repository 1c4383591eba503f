# Loupe-AWB placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_kit_liberty
read_db $build_dir/4_scan.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Spread the cells
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source [file dirname [info script]]/stitch.tcl
stitch_scan_chains 24 $build_dir/reports/scan_chains.txt

# Read the constraints
read_constraints $::env(SDC_FILE)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check that every endpoint is constrained
check_constrained

# Buffer the ports
# Functional mode holds scan_en at 0, which keeps the port buffer off it. It switches in shift mode and drives every
# scan flop, so the case analysis is lifted while the ports are buffered.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]
global_connect

# Give the reset gates of the outputs their own branch
# Each handshake and data output is a flop ANDed with its domain's synchronized reset, which also reaches every
# register. Left on that net the output gates sit at the end of a deep buffer tree and miss their port budget, so
# each port group's gates get a buffer and net of their own, which the repairs below then buffer for timing.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sta_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set reset_loads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(pix_in|pix_out|s_axi)_} [$bterm getName] -> group]} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 64} {
      dict lappend reset_loads "[$net getName] $group" \
        [get_pins [sta_name [$driver getName]]/[[$iterm getMTerm] getName]]
    }
  }
}
dict for {key pins} $reset_loads {
  lassign $key net group
  insert_buffer -net [get_nets [sta_name $net]] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${group}_reset_buffer -net_name ${group}_reset
  puts "place: [llength $pins] output gates of $group moved from $net to their own branch"
}
global_connect

# Place the pins next to their cells
place_block_pins

# Place for timing
# The placer's own buffering is reverted, so that buffers come only from the repair below. Each timing pass runs a
# trial repair of the whole design, and a second pass more than doubled the run time, so there is one at 30%.
global_placement -timing_driven -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {30} \
  -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max
write_db $build_dir/5_1_place_gp.odb

# Repair slew, capacitance and fanout
repair_design -slew_margin 5 -cap_margin 5
global_connect

# Repair the scan enable tree
# With scan_en held the repair above leaves its net alone, so it is repaired on its own with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
global_connect

# Repair setup at SS
# The synchronized reset reaches every register and, through the AND after each output flop, every handshake and data
# output. Repair of slew alone builds that net as long buffer chains, which leave the pixel outputs 75 ps short of their
# 611 ps budget, so the critical branches are rebuffered for timing here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 4 -skip_gate_cloning
global_connect

# Legalize
# Repair drops buffers on long nets over the SRAMs. The row-free area at the north edge spans up to 90 um across the
# line SRAMs and their channels, so cells may move further than the default to reach a row.
detailed_placement -max_displacement {80 60}
optimize_mirroring
with_output_to_variable placement_messages {check_placement -verbose}
puts -nonewline $placement_messages
if {[regexp {\[(WARNING|ERROR) } $placement_messages]} {
  utl::error FLW 503 "check_placement found errors."
}
puts "place: placement legal"

# Check macros and supplies
# Placement leaves the grid as the power grid stage checked it, so only the cells' supply pins are checked here.
check_macros
check_supplies
check_macro_supplies

# Report timing at SS with OCV
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
with_output_to_variable timing_summary {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}
with_output_to_variable timing_paths {
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

# List slew, capacitance and fanout violations
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violations [llength [lsearch -all -regexp [split $electrical "\n"] {VIOLATED}]]
puts "place: $violations slew, capacitance and fanout violations"

# Count cells by threshold voltage
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt $slvt_share]

# Write the report
set report [open $build_dir/reports/5_place.rpt w]
puts $report "Placement of $top_name at SS with OCV, func mode ($::env(SDC_FILE))"
puts $report $timing_summary
puts $report [format "cells %d (taps excluded), SLVT %d (%.1f%%)" $cells $slvt $slvt_share]
puts $report "\nSlew, capacitance and fanout violations ($violations)"
puts $report $electrical
puts $report "\nWorst 20 endpoints of each path group, and the worst path"
puts $report $timing_paths
close $report

write_db $build_dir/5_place.odb
write_verilog $build_dir/5_place.v
puts "place: wrote $build_dir/5_place.odb"
