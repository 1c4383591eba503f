# Loupe-AWB timing ECO on the routed design

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_kit_corners
read_db $build_dir/8_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract the routed wires
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/9_eco.spef
  read_spef -corner slow $::build_dir/9_eco.spef
  read_spef -corner fast $::build_dir/9_eco.spef
}
extract_routed

# Route the nets whose wires were removed
# An ECO route on a routed block can stop with DRT-1231, a pin without an access point, on a net that the repair
# did not touch. The wires of the nets named in those messages are then removed too, and the router runs again.
proc route_touched {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::build_dir/reports/9_eco_drc.rpt -droute_end_iter 10 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt > 2 || ![string match *DRT-1231* "$log $message"]} {
      error $message
    }
    set nets {}
    foreach line [split "$log\n$message" \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach token [regexp -all -inline {[^\s(),.]+(?:\.[^\s(),]+)*} $line] {
        set iterm [$block findITerm $token]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        set net [$block findNet $token]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $token $net
        }
      }
    }
    if {![dict size $nets]} {
      error "DRT-1231 named no net or pin that the ECO can route again: $message"
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: router stopped on pins without access, routing [dict size $nets] of their nets again"
  }
}

# Read the misses
# scan_en stays free, so that shift paths are judged with the functional ones.
unset_case_analysis [get_ports scan_en]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui $setup_before] \
  [sta::time_sta_ui $hold_before]]

# Repair the misses in place
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Cells that the repair adds, resizes or moves lose their nets' wires, and the router then routes those nets again.
set rounds 0
while {($setup_before < 0 || $hold_before < 0) && $rounds < 2} {
  incr rounds
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -skip_gate_cloning
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 3 -setup_margin 0
  set_dont_use $hold_cells
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $rounds, [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion

  # Route the touched nets again
  # On this design each late router iteration walks the whole die for about 30 minutes, so the ECO's routing
  # stops after ten.
  route_touched
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  extract_routed
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  puts [format "eco: after round %d, worst setup %.1f ps, worst hold %.1f ps" $rounds \
    [sta::time_sta_ui $setup_before] [sta::time_sta_ui $hold_before]]
}
set_case_analysis 0 [get_ports scan_en]
check_supplies

# Report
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
set report [open $build_dir/reports/9_eco.rpt w]
puts $report "Timing ECO of $top_name, func mode, slow and fast corners, extracted parasitics, $rounds rounds"
puts $report $timing_summary
puts $report $timing_paths
close $report

write_db $build_dir/9_eco.odb
puts "eco: wrote $build_dir/9_eco.odb"
