# Loupe-AWB timing ECO on the routed design

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/trees.tcl
source [file dirname [info script]]/eco_route.tcl

read_kit_corners
read_db $build_dir/8_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract the routed wires
# extract_parasitics rewrites the wires of the block it runs in and drops the router's patches. A reroute of such a
# block found 602,612 markers in the first 30% of its first pass, against 658 without extraction. The database is
# therefore written and extracted in a second OpenROAD session, and this one only reads the SPEF.
set flow_dir [file normalize [file dirname [info script]]]
proc extract_routed {} {
  write_db $::build_dir/9_eco.odb
  file delete $::build_dir/9_eco.spef
  set commands [string map [list DIR $::flow_dir BUILD $::build_dir RULES $::platform_dir/rcx_patterns.rules] {
    source DIR/setup.tcl
    if {[catch {
      read_db BUILD/9_eco.odb
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file RULES
      write_spef BUILD/9_eco.spef
    } message]} {
      puts "eco: extraction failed: $message"
      exit 1
    }
  }]
  exec openroad -no_splash -threads $::env(THREADS) -exit << $commands >@ stdout 2>@ stderr
  read_spef -corner slow $::build_dir/9_eco.spef
  read_spef -corner fast $::build_dir/9_eco.spef
}
extract_routed

# Trim the AXI root delay on the extracted wires
# The tree stage set the AXI tree to lead by its routed shift by estimate. Here both trees are measured on the
# extracted database, and delay cells are swapped between LVT and SLVT until the means lie within 2 ps, half of one
# swap's step. The twins have the same pins, so no wire changes and the extraction stays valid.
source /opt/signoff/sdc.tcl
trim_axi_root 0 2 0 {}
write_db $build_dir/9_eco.odb

# Slow the data paths of the last hold misses
# Cells cannot be added yet, so SLVT cells on the data path of each hold miss are swapped to their LVT twins, which
# are slower and have the same pins. A swap is kept only while setup stays met.
proc slow_hold_paths {} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= 10} {incr round} {

    # Collect the candidates first, since a swap invalidates the paths
    set candidates {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      set pins [[$end path] pins]
      set endpoint [get_full_name [lindex $pins 0]]
      foreach pin [lrange $pins 1 end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          break
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG)} $master]} {
          break
        }
        if {[$iterm isOutputSignal] && [string match *_SL $master]} {
          dict set candidates [$inst getName] $endpoint
        }
      }
    }

    # Swap each one, and keep it while setup stays met
    set changed 0
    dict for {name endpoint} $candidates {
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      $inst swapMaster [$db findMaster [regsub {_SL$} $master _L]]
      if {[sta::worst_slack_cmd max] < 0} {
        $inst swapMaster [$db findMaster $master]
      } else {
        puts "eco: $name to LVT for hold at $endpoint"
        incr changed
      }
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  return $swapped
}
# Strengthen the drivers of the last slew and capacitance misses
# Cells cannot be added yet, so the LVT driver of each net with a slew or capacitance miss is swapped to its SLVT
# twin, which drives harder and has the same pins. A swap is kept only while hold gets no worse than before it and
# no worse than 0, and setup stays met. A swap that leaves its net over the limit is kept too, since the next round
# or the next stage starts from the lower slew.
proc strengthen_slew_drivers {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        continue
      }
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach net_iterm [[$iterm getNet] getITerms] {
        if {[$net_iterm isOutputSignal]} {
          dict set drivers [[$net_iterm getInst] getName] $pin_name
        }
      }
    }
    set changed 0
    dict for {name pin_name} $drivers {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set twin [$db findMaster [regsub {_L$} $master _SL]]
      if {![string match *_L $master] || [regexp {^(SDF|DFF|ICG)} $master] || $twin eq "NULL"} {
        continue
      }
      set hold_before [sta::worst_slack_cmd min]
      set misses_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
      $inst swapMaster $twin
      set hold_after [sta::worst_slack_cmd min]
      set misses_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
      if {$hold_after < min($hold_before, 0) || [sta::worst_slack_cmd max] < 0} {
        $inst swapMaster [$db findMaster $master]
      } else {
        puts "eco: $name to SLVT for slew at $pin_name, $misses_before to $misses_after misses"
        incr changed
      }
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  return $swapped
}
unset_case_analysis [get_ports scan_en]
puts "eco: [strengthen_slew_drivers] LVT drivers swapped to SLVT for slew and capacitance"
puts "eco: [slow_hold_paths] SLVT cells swapped to LVT on hold paths"
set_case_analysis 0 [get_ports scan_en]
write_db $build_dir/9_eco.odb

# Time a step
proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "eco: %s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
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


# Repair the misses in place
# Nets whose pins changed, and every net of a cell that the repair added, resized or moved, lose their wires, and
# the router then routes those nets again. A removed buffer leaves its merged net with changed pins.
set compare_script [file normalize $flow_dir/../scripts/compare_wires.py]
set rounds 0
set round_limit [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
while {($setup_worst < 0 || $hold_worst < 0 || $electrical > 0) && $rounds < $round_limit} {
  incr rounds
  set states_before [instance_states]
  set pins_before [net_pins]
  remove_fillers
  write_def $build_dir/9_eco_round${rounds}_before.def

  # Repair
  timed "global route start" {global_route -start_incremental}
  timed "design repair" {repair_design -slew_margin 5 -cap_margin 5}
  timed "setup repair" {repair_timing -setup -setup_margin 5 -skip_gate_cloning}
  unset_dont_use $hold_cells
  timed "hold repair" {repair_timing -hold -hold_margin 5 -setup_margin 0}
  set_dont_use $hold_cells

  # Legalize only the new and resized cells, and remove the touched nets' wires
  timed "detailed placement" {legalize_changed_cells $states_before}
  set touched [clear_touched_nets $states_before $pins_before]
  puts "eco: round $rounds, $changed_cells cells added, resized or moved, [dict size $touched] nets to route again"
  timed "global route end" {global_route -end_incremental -allow_congestion}

  # Route the touched nets again
  timed "detailed route" {set markers [route_changed_nets [dict keys $touched]]}
  puts "eco: round $rounds, $markers router markers"

  # Compare the wires of the untouched nets
  # Every other net is held as it was during the route, so no untouched net may change.
  write_def $build_dir/9_eco_round${rounds}_after.def
  set failed [catch {
    exec python3 -B $compare_script $build_dir/9_eco_round${rounds}_before.def \
      $build_dir/9_eco_round${rounds}_after.def --limit 0 2>@1
  } comparison]
  puts $comparison
  if {$markers != 0} {
    utl::error FLW 120 "The ECO route of round $rounds left $markers markers, see $build_dir/eco_route/drc.rpt."
  }
  if {$failed} {
    utl::error FLW 121 "The ECO route of round $rounds changed the wires of untouched nets."
  }

  # Fill and extract
  timed "filler placement" {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  }
  global_connect
  timed "extraction" {extract_routed}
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
