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

# Read the constraints on the extracted wires
# The port budgets count from the register nearest each tree's mean arrival, which the constraints pick as they are
# read, so they are read once the extracted wires are in, as sign-off reads them. The scan inputs keep their
# shift-mode hold check, which the functional constraints leave out: in the rebuild whose stages up to routing ran
# the flow of commit 412da7c and whose ECO ran that of commit c7031e8, three of them missed hold at sign-off by up to
# 26 ps after the shift-mode repairs before routing.
set eco_sdc $build_dir/9_eco_constraints.sdc
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set scan_false_path {^\s*set_false_path -hold -from \[get_ports scan_in\*\]\s*$}
if {[llength [lsearch -all -regexp $lines $scan_false_path]] != 1} {
  utl::error FLW 122 "Expected one hold false path from scan_in in $::env(SDC_FILE)."
}
set sink [open $eco_sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines $scan_false_path] \n]
puts $sink "set_input_delay {*}\$clk_arrival -min 0 \[get_ports scan_in*\]"
close $sink
read_constraints $eco_sdc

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

# Find the clock nets with slow edges at their registers
# Sign-off bounds clock-pin slew at TT to 60 ps. The ECO times SS and FF only, and at SS the worst clock pin of that
# rebuild (flow of commit 412da7c, ECO of commit c7031e8) read 71.2 ps against 67.7 ps at TT, since the wire sets the
# edge there. A clock net whose sinks see more than 57 ps at SS, 54 ps at TT by that ratio, is split so that each
# group has its own buffer.
set clock_slew_limit 57.0
proc slow_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::clock_slew_limit} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# Read the misses
# scan_en stays free, so that shift paths are judged with the functional ones.
unset_case_analysis [get_ports scan_en]
proc read_misses {label} {
  set ::setup_worst [sta::worst_slack_cmd max]
  set ::hold_worst [sta::worst_slack_cmd min]
  # sta::max_fanout_violation_count crashes this OpenSTA build, so fanout goes to the report only.
  set ::electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set ::slow_clocks [slow_clock_nets]
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations, %d clock nets\
    over %.0f ps at their registers" $label [sta::time_sta_ui $::setup_worst] [sta::time_sta_ui $::hold_worst] \
    $::electrical [llength $::slow_clocks] $::clock_slew_limit]
}
read_misses before


# Repair the misses in place
# Nets whose pins changed, and every net of a cell that the repair added, resized or moved, lose their wires, and
# the router then routes those nets again. A removed buffer leaves its merged net with changed pins.
set compare_script [file normalize $flow_dir/../scripts/compare_wires.py]
set rounds 0
set round_limit [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
while {($setup_worst < 0 || $hold_worst < 0 || $electrical > 0 || [llength $slow_clocks]) && $rounds < $round_limit} {
  incr rounds
  set states_before [instance_states]
  set pins_before [net_pins]
  remove_fillers
  write_def $build_dir/9_eco_round${rounds}_before.def

  # Repair
  timed "global route start" {global_route -start_incremental}
  foreach name $slow_clocks {
    if {![split_net_loads [$block findNet $name] 12 8 BUFx4_ASAP7_75t_L eco_clock]} {
      utl::error FLW 123 "Clock net $name has slow edges and cannot be split."
    }
  }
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
  # Every other net is held as it was during the route, so no untouched net may change, except those that the router
  # had to free after a marker against them. Those must be exactly the ones that changed.
  write_def $build_dir/9_eco_round${rounds}_after.def
  set freed [llength $::eco_freed_nets]
  set failed [catch {
    exec python3 -B $compare_script $build_dir/9_eco_round${rounds}_before.def \
      $build_dir/9_eco_round${rounds}_after.def --limit $freed --list 1000 2>@1
  } comparison]
  puts $comparison
  puts "eco: round $rounds, $freed held nets freed by the router's markers: $::eco_freed_nets"
  foreach {- name} [regexp -all -line -inline {^    (\S+), \d+ pieces before} $comparison] {
    if {$name ni $::eco_freed_nets} {
      utl::error FLW 124 "The ECO route of round $rounds changed the wires of untouched net $name."
    }
  }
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
