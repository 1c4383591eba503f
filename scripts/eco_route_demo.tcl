# Loupe-AWB ECO route trial

set script_dir [file normalize [file dirname [info script]]]
source $script_dir/../flow/setup.tcl
source $script_dir/../flow/checks.tcl
source $script_dir/../flow/eco_route.tcl

set folder $build_dir/eco_route
set phase $::env(ECO_ROUTE_PHASE)
puts "trial: phase $phase in $build_dir"

# Time a step
proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "trial: %s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}


# Collect a net's metal as boxes with their layers
# Each pin's boxes carry the pin's name, so that boxes of one pin count as joined.
proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set tag via[llength $boxes]
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
              continue
            }
            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $tag]
          }
        } else {
          lappend boxes [list [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
            [$shape yMax] {}]
        }
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    lappend pins $pin
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getName]
    lappend pins $pin
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin]
      }
    }
  }
  return [list $boxes $pins]
}

# Find a box's group
proc find_root {array_name i} {
  upvar 1 $array_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Check that a net's wire joins all its pins
# Boxes on one layer that overlap or touch are joined, the two metal boxes of a via are joined, and so are the boxes
# of one pin. Returns the number of separate groups that hold a pin.
proc pin_groups {net} {
  lassign [net_boxes $net] boxes pins
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set by_tag {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layer x1 y1 x2 y2 tag
    if {$tag ne ""} {
      if {[dict exists $by_tag $tag]} {
        set parent([find_root parent $i]) [find_root parent [dict get $by_tag $tag]]
      } else {
        dict set by_tag $tag $i
      }
    }
    for {set j 0} {$j < $i} {incr j} {
      lassign [lindex $boxes $j] other_layer u1 v1 u2 v2
      if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  set groups {}
  foreach pin $pins {
    if {![dict exists $by_tag $pin]} {
      dict set groups "$pin without shape" 1
    } else {
      dict set groups [find_root parent [dict get $by_tag $pin]] 1
    }
  }
  return [dict size $groups]
}

# Edit the routed database as the ECO stage does
if {$phase eq "edit"} {
  read_kit_corners
  read_db $build_dir/closure_9_eco.odb
  set block [ord::get_db_block]
  set_dont_use $dont_use_cells
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_kit_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_spef -corner slow $build_dir/closure_9_eco.spef
  read_spef -corner fast $build_dir/closure_9_eco.spef
  unset_case_analysis [get_ports scan_en]
  puts [format "trial: before, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set states_before [instance_states]
  set pins_before [net_pins]
  remove_fillers
  write_def $build_dir/eco_before.def

  # Repair hold with a wider margin
  set hold_margin $::env(TRIAL_HOLD_MARGIN)
  timed "global route start" {global_route -start_incremental}
  unset_dont_use $hold_cells
  timed "hold repair" {repair_timing -hold -hold_margin $hold_margin -setup_margin 0}
  set_dont_use $hold_cells

  # Legalize only the new and resized cells, and remove the touched nets' wires
  timed "detailed placement" {legalize_changed_cells $states_before}
  set touched [clear_touched_nets $states_before $pins_before]
  puts "trial: $changed_cells cells added, resized or moved ($added_cells added), [dict size $touched] nets to route again"
  timed "global route end" {global_route -end_incremental -allow_congestion}
  puts [format "trial: after repair by estimate, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  write_route_scratch [dict keys $touched] $folder {}
  file copy -force $folder/changed_nets.txt $folder/changed_all.txt
  write_db $build_dir/eco_edited.odb
  puts "trial: wrote $build_dir/eco_edited.odb"
}

# Route the changed nets as the ECO's scratch session does
if {$phase eq "route"} {
  timed "scratch route" {route_scratch $folder}
}

# Splice the new wires and check them
if {$phase eq "splice"} {
  read_db $build_dir/eco_edited.odb
  set block [ord::get_db_block]
  timed "splice" {set markers [splice_routed_wires $folder]}

  # Decode the spliced wires and compare them with the router's
  set differing 0
  set handle [open $folder/routed_wires.tcl]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] ne "net"} {
      continue
    }
    lassign $line - name steps
    set wire [[$block findNet $name] getWire]
    set spliced [expr {$wire eq "NULL" ? {} : [wire_steps $wire]}]
    if {$spliced ne $steps} {
      puts "trial: net $name differs from the router's wire"
      incr differing
    }
  }
  close $handle
  puts "trial: $differing spliced wires differ from the router's"

  # Check the changed wires, and prepare another route if they have markers
  set names {}
  set handle [open $folder/changed_all.txt]
  while {[gets $handle name] >= 0} {
    lappend names $name
  }
  close $handle
  timed "check" {set violations [check_changed_wires $names $folder]}
  if {[llength $violations]} {
    set keepouts {}
    set handle [open $folder/keepouts.txt]
    while {[gets $handle line] >= 0} {
      lappend keepouts $line
    }
    close $handle
    set route [prepare_reroute $names $violations keepouts]
    write_route_scratch $route $folder $keepouts
    write_db $build_dir/eco_edited.odb
    puts "trial: REROUTE [llength $route] nets"
    exit 0
  }
  write_def $build_dir/eco_after.def

  # Check each routed net's connections
  set open_nets 0
  set checked 0
  set handle [open $folder/changed_all.txt]
  while {[gets $handle name] >= 0} {
    set net [$block findNet $name]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pin_count < 2} {
      continue
    }
    incr checked
    set groups [pin_groups $net]
    if {$groups != 1} {
      puts "trial: net $name has its $pin_count pins in $groups groups"
      incr open_nets
    }
  }
  close $handle
  puts "trial: $checked changed nets with two or more pins checked, $open_nets not connected"

  # Check antennas on the whole block
  check_antennas -report_file $build_dir/reports/eco_antennas.rpt

  # Fill and connect
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_supplies
  write_db $build_dir/9_eco.odb
  puts "trial: wrote $build_dir/9_eco.odb"
}

# Break one routed net and check that the connection check sees it
if {$phase eq "selftest"} {
  read_db $build_dir/9_eco.odb
  set block [ord::get_db_block]
  set handle [open $folder/routed_wires.tcl]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "net" && [llength [lindex $line 2]] > 0} {
      lassign $line - name steps
      set net [$block findNet $name]
      if {[llength [$net getITerms]] >= 2 && [lsearch -index 0 $steps tech_via] >= 0} {
        break
      }
    }
  }
  close $handle
  puts "trial: net $name before breaking, [pin_groups $net] pin groups"
  set first_via [lsearch -index 0 $steps tech_via]
  file mkdir $build_dir/eco_selftest
  set handle [open $build_dir/eco_selftest/routed_wires.tcl w]
  puts $handle [list markers 0]
  puts $handle [list net $name [lreplace $steps $first_via $first_via]]
  close $handle
  odb::dbWire_destroy [$net getWire]
  splice_routed_wires $build_dir/eco_selftest
  set groups [pin_groups $net]
  puts "trial: net $name without its first via, $groups pin groups"
  set same [expr {[wire_steps [$net getWire]] eq $steps}]
  puts "trial: net $name without its first via, [expr {$same ? {same as} : {differs from}}] the router's wire"
  if {$groups == 1 || $same} {
    puts "trial: SELFTEST FAIL, the broken net passes a check"
    exit 1
  }
  puts "trial: SELFTEST PASS, the broken net reads as open and as changed"
}
