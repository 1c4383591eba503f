# Loupe-AWB clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/trees.tcl

read_kit_corners
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the SRAM clock pins off the net
# The tree builder gives macros a tree of their own, balanced apart from the registers. The SRAMs are clocked like
# registers, so their pins join the register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_pins $inst [$pin getNet]
    $pin disconnect
  }
}
puts "cts: [dict size $sram_pins] SRAM clock pins taken off the tree"

# Build the trees
# Wires are estimated on M5, the tree's main layer, and BUFx12 drives the trunks.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets

# Find the clock port above a tree buffer, through buffers only
proc clock_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
}

# Hang each SRAM on an early node of the core tree
# The SRAMs need 50 ps of hold on every input, and their read paths are the longest from a register. A clock some
# 100 ps ahead of the registers' mean serves both, and the write paths keep most of a period. Each SRAM gets a buffer
# beside its clock pin, fed from the tree buffer whose arrival best fits that target, counting 1 ps for each um of
# wire to it.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] - 100}]
set nodes {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL" && \
      [clock_root $inst] eq "clk"} {
    lappend nodes [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {sram net} $sram_pins {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_score 1e12
  foreach node $nodes {
    lassign $node inst arrival
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set score [expr {abs($arrival + $distance + 30 - $target)}]
    if {$score < $best_score} {
      set best $inst
      set best_score $score
    }
  }
  if {$best eq ""} {
    utl::error FLW 601 "No node of the clk tree for [$sram getName]."
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set side [expr {[$pin_box xMin] == [[$sram getBBox] xMin] ? -3.0 : 3.0}]
  $buffer setLocation [expr {$pin_x + round($side * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $clock_net
  [$sram findITerm clk] connect $clock_net
  puts [format "cts: %s on %s, node arrival %.1f ps for a target of %.1f ps" [$sram getName] [$best getName] \
    [lindex [lsearch -inline -index 0 $nodes $best] 1] $target]
  incr index
}
global_connect

# Split clock nets whose registers are spread
# Groups of at most 16 registers within 40 um match the tree builder's own sink clusters.
estimate_parasitics -placement
split_spread_clock_nets 40 16 BUFx4_ASAP7_75t_L

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Balance the AXI tree against the core tree
# The root delay leads the core tree by the routed shift set in setup.tcl, and the ECO stage trims it on the
# extracted database.
trim_axi_root -$axi_routed_shift 5 1 {estimate_parasitics -placement}
detailed_placement
global_connect

# Reorder the scan chains by clock leaf
# Placement stitched the chains before the trees existed. Flops on one leaf see no skew between them, so ordering
# by leaf leaves far fewer scan links for hold repair.
source [file dirname [info script]]/restitch.tcl
restitch_scan_chains 24 $build_dir/reports/scan_chains_cts.txt

# Read the constraints again for the built trees
# The port budgets now count from each tree's mean arrival at its registers.
read_constraints $::env(SDC_FILE)
set_clock_latency -source $axi_routed_shift [get_clocks axi_clk]
set_port_hold_margin func
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup at SS and hold at FF
# scan_en is left free during the repair, so that the chains' shift paths get their hold repaired too. Most hold
# misses are scan links, where the flop's own clock-to-output just covers the SI hold time. The kit's delay cells
# are freed for hold, since one of them replaces two or three buffers.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 10 -skip_gate_cloning
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 5
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalize
detailed_placement -max_displacement {80 60}
optimize_mirroring
with_output_to_variable placement_messages {check_placement -verbose}
puts -nonewline $placement_messages
if {[regexp {\[(WARNING|ERROR) } $placement_messages]} {
  utl::error FLW 603 "check_placement found errors."
}
check_supplies

# Report timing at both corners
estimate_parasitics -placement
with_output_to_variable timing_summary {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_clock_skew
  report_design_area
}
puts -nonewline $timing_summary
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
set means [format "mean arrival clk %.1f ps, axi_clk %.1f ps with %d ps source latency for its routed shift" \
  $core_mean $axi_mean $axi_routed_shift]
puts "cts: $means"
with_output_to_variable timing_paths {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
set report [open $build_dir/reports/6_cts.rpt w]
puts $report "Clock trees of $top_name, func mode with scan_en free, slow and fast corners, placement parasitics"
puts $report $timing_summary
puts $report $means
puts $report $timing_paths
close $report

write_db $build_dir/6_cts_func.odb
puts "cts: wrote $build_dir/6_cts_func.odb"
