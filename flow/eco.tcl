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

# Speed up the AXI root delay
# The clock-tree stage delayed the AXI root until the trees' means lay within 10 ps with estimated wires. Routed,
# the core tree came out faster and axi_clk arrived 56 ps after clk at SS, which broke hold on the clk to axi_clk
# read data. The delay cells are swapped to their SLVT twins, which have the same pins, so no wire changes. On the
# routed build of commit 861132e this took the AXI mean from 442 to 395 ps against 387 ps for clk.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match axi_clk_delay_* [$inst getName]] && [regsub {_L$} $master _SL faster]} {
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
}
puts "eco: $swapped AXI root delay cells swapped to SLVT"

# Extract the routed wires
define_process_corner -ext_model_index 0 X
# extract_parasitics drops the router's patches from the block, so the database is written before each extraction,
# and nothing changes the design after the last one.
proc extract_routed {} {
  write_db $::build_dir/9_eco.odb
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
proc read_misses {label} {
  set ::setup_worst [sta::worst_slack_cmd max]
  set ::hold_worst [sta::worst_slack_cmd min]
  # sta::max_fanout_violation_count crashes this OpenSTA build, so fanout goes to the report only.
  set ::electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
    $label [sta::time_sta_ui $::setup_worst] [sta::time_sta_ui $::hold_worst] $::electrical]
}
read_misses before

# Record each instance's cell and place and each net's pins
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Repair the misses in place
# Nets whose pins changed, and every net of a cell that the repair added, resized or moved, lose their wires, and
# the router then routes those nets again. A removed buffer leaves its merged net with changed pins.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set rounds 0
set round_limit $::env(ECO_ROUNDS)
while {($setup_worst < 0 || $hold_worst < 0 || $electrical > 0) && $rounds < $round_limit} {
  incr rounds
  set states_before [instance_states]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 5 -skip_gate_cloning
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 3 -setup_margin 0
  set_dont_use $hold_cells
  detailed_placement
  set touched {}
  set states_after [instance_states]
  dict for {name state} $states_after {
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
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
  read_misses "after round $rounds"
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
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set report [open $build_dir/reports/9_eco.rpt w]
puts $report "Timing ECO of $top_name, func mode, slow and fast corners, extracted parasitics, $rounds rounds"
puts $report $timing_summary
puts $report $electrical
puts $report $timing_paths
close $report

puts "eco: wrote $build_dir/9_eco.odb"
