# Loupe-AWB floorplan and scan checks

source [file dirname [info script]]/../flow/setup.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/5_place.odb"}]
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build_dir/4_scan.odb"}]
set failures 0
set checks 0

proc result {name passed detail} {
  incr ::checks
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Measure the starting utilization
# The scan database is the netlist that placement starts from, before any buffering. Taps are not counted.
puts "check: reading $start_db"
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
result utilization [expr {abs($utilization - 100 * $target_utilization) <= 1.0}] \
  [format "%.2f%% of the core at the start of placement (target %.0f%% +/- 1)" $utilization \
  [expr {100 * $target_utilization}]]
odb::dbDatabase_destroy $start

# Read the placed design
puts "check: reading $placed_db"
read_kit_liberty
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline
result outline [expr {2 * [$die dx] == 3 * [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
  "die [microns [$die dx]] x [microns [$die dy]] um (3:2)"

# Check pin sides and layers
set pin_errors {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match pix_in_* $name]} {
    set side west
    set layer $pin_side_layer
  } elseif {[string match pix_out_* $name]} {
    set side east
    set layer $pin_side_layer
  } else {
    set side south
    set layer $pin_south_layer
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend pin_errors "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set actual [[$box getTechLayer] getName]
  set on_side [dict get [dict create \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}]] $side]
  if {!$on_side || $actual ne $layer} {
    lappend pin_errors "$name on $actual at [microns [$box xMin]] [microns [$box yMin]], expected $side $layer"
  }
  incr pin_count
}
result pins [expr {[llength $pin_errors] == 0 && $pin_count > 0}] \
  "$pin_count signal pins; pix_in west $pin_side_layer, pix_out east $pin_side_layer, others south $pin_south_layer"
foreach message [lrange $pin_errors 0 9] {
  puts "      $message"
}

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_errors {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_errors "[$inst getName] is [$inst getOrient]"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend macro_errors "[$inst getName] top edge at [microns [$box yMax]], core edge at [microns [$core yMax]]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_errors "[$inst getName] is [$inst getPlacementStatus]"
  }
}
result macros [expr {[llength $macros] == 6 && [llength $macro_errors] == 0}] \
  "[llength $macros] macros, N or FN, flush with the north core edge"
foreach message $macro_errors {
  puts "      $message"
}

# Check that each SRAM pair faces one channel
# An FN macro has its pins on the east edge and an N macro on the west edge, so each FN macro must have an N macro
# of the same kind across a channel to its east.
set channel_errors {}
set channels 0
foreach left $macros {
  if {[$left getOrient] ne "MY"} {
    continue
  }
  set partner ""
  foreach right $macros {
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {[$right getOrient] eq "R0" && [[$right getMaster] getName] eq [[$left getMaster] getName]
        && $gap > 0 && $gap < 20 * $dbu} {
      set partner $right
    }
  }
  if {$partner eq ""} {
    lappend channel_errors "[$left getName] has no partner facing it"
    continue
  }
  set gap [expr {[[$partner getBBox] xMin] - [[$left getBBox] xMax]}]
  set needed [expr {[string match fakeram7_* [[$left getMaster] getName]] ? $grid_channel : $line_channel}]
  if {$gap < round($needed * $dbu)} {
    lappend channel_errors "[$left getName] and [$partner getName] leave [microns $gap] um, need $needed"
  }
  incr channels
}
result channels [expr {$channels == 3 && [llength $channel_errors] == 0}] \
  "$channels SRAM pairs facing their own channels"
foreach message $channel_errors {
  puts "      $message"
}

# Check the keep-outs
# Every macro has a hard blockage over its halo, every channel a soft one, and no cell sits in a halo.
set halo [expr {round($macro_halo * $dbu)}]
set keepout_errors {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
        && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend keepout_errors "[$inst getName] has no blockage over its $macro_halo um halo"
  }
}
set keepout [odb::Rect]
set intruders 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]
    if {[overlaps $cell_box $keepout]} {
      if {$intruders < 10} {
        lappend keepout_errors "[$cell getName] lies in the halo of [$inst getName]"
      }
      incr intruders
    }
  }
}
result keep-outs [expr {[llength $keepout_errors] == 0 && $soft == 3}] \
  "$macro_halo um halos on [llength $macros] macros, $soft soft channel blockages, $intruders cells in halos"
foreach message $keepout_errors {
  puts "      $message"
}

# Check the routing layers
# Signals and clocks must stay on M1 to M7. M8 and M9 carry only the supplies.
set layer_errors {}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    lappend layer_errors "flow routes on $range"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7 && !$supply} {
        lappend layer_errors "[$net getName] has a special wire on [[$wire getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend layer_errors "[$net getName] routes on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
result layers [expr {[llength $layer_errors] == 0}] "signals $signal_layers, clocks $clock_layers, M8 and M9 supply only"
foreach message [lrange $layer_errors 0 9] {
  puts "      $message"
}

# Check the reserved M7 tracks
# Every third track from the first one of the die carries a full-height obstruction over its centre line, and no
# other track has one. No supply strap may touch a reserved track either.
set m7 [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $m7] getGridX]
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend obstructions [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set obstructions [lsort -integer -index 0 $obstructions]
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set track_errors {}
set reserved 0
set position 0
set strap_position 0
set half_wire [expr {[$m7 getWidth] / 2}]
for {set index 0} {$index < [llength $tracks]} {incr index} {
  set track [lindex $tracks $index]
  while {$position < [llength $obstructions] && [lindex $obstructions $position 1] < $track} {
    incr position
  }
  set hit [expr {$position < [llength $obstructions] && [lindex $obstructions $position 0] <= $track}]
  set full [expr {$hit && [lindex $obstructions $position 2] <= [$die yMin]
    && [lindex $obstructions $position 3] >= [$die yMax]}]
  while {$strap_position < [llength $straps] && [lindex $straps $strap_position 1] <= $track - $half_wire} {
    incr strap_position
  }
  set strap [expr {$strap_position < [llength $straps] && [lindex $straps $strap_position 0] < $track + $half_wire}]
  if {$index % $reserved_period == 0} {
    incr reserved
    if {!$full} {
      lappend track_errors "reserved track at [microns $track] has no full-height obstruction"
    }
    if {$strap} {
      lappend track_errors "reserved track at [microns $track] carries a supply strap"
    }
  } elseif {$hit} {
    lappend track_errors "free track at [microns $track] has an obstruction"
  }
}
result "reserved M7 tracks" [expr {[llength $track_errors] == 0 && $reserved > 0}] \
  "$reserved of [llength $tracks] tracks reserved, [llength $obstructions] obstructions, [llength $straps] M7 straps"
foreach message [lrange $track_errors 0 9] {
  puts "      $message"
}

# Check that every flop is a scan flop
# The timer lists the SRAM macros as registers too, so they are left out. The scan enable may reach a flop through
# buffers, so each SE net is traced back through buffers to the port.
proc source_port {net} {
  if {[info exists ::net_source($net)]} {
    return $::net_source($net)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$found eq "" && [$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set found [source_port [$input getNet]]
      }
    }
  }
  set ::net_source($net) $found
  return $found
}
set plain {}
set scan 0
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![string match $scan_flop_pattern [$master getName]]} {
    lappend plain "[$inst getName] is a [$master getName]"
  } elseif {[[$inst findITerm SE] getNet] eq "NULL" || [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend plain "[$inst getName] has SE off scan_en"
  } else {
    incr scan
  }
}
result "scan flops" [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops with SE on scan_en, [llength $plain] others"
foreach message [lrange $plain 0 9] {
  puts "      $message"
}

# Report the chains as not checked while they are unstitched
set tie [$block findNet $scan_tie_net]
if {$tie ne "NULL"} {
  puts [format "SKIP  %-28s %s" "scan chains" \
    "not stitched yet, [llength [$tie getITerms]] pins on [$tie getName], so no chain is checked"]
}

puts "check: [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
