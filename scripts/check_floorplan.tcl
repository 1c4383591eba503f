# Loupe-AWB floorplan and scan checks

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 4 FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/check_report.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/5_place.odb"}]
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build_dir/4_scan.odb"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build_dir/reports/scan_chains.txt"}]
set chain_count 24
set slvt_limit 32.0

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Check that both databases can be read
foreach path [list $start_db $placed_db] {
  if {![file readable $path]} {
    result database 0 "$path cannot be read"
    finish
  }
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

# Find the SRAMs of each group
# The specification's floorplan gives each group's master and count, its centre as a fraction of the core width, the
# channel widths and the halo. The flow's settings hold the same channel widths and halo.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
array set group_pattern {grid {^u_tile[./]u_grid_ram\d[./]} line {^u_smooth_v[./]u_line_ram\d[./]}}
array set group_master {grid fakeram7_256x32 line fakeram_256x64}
array set group_count {grid 2 line 4}
array set group_center {grid 0.20 line 0.56}
array set group_channel [list grid $grid_channel line $line_channel]
array set members {grid {} line {}}
set macro_errors {}
foreach inst $macros {
  set group ""
  foreach name {grid line} {
    if {[regexp $group_pattern($name) [$inst getName]]} {
      set group $name
    }
  }
  if {$group eq ""} {
    lappend macro_errors "[$inst getName] is in neither SRAM group"
  } elseif {[[$inst getMaster] getName] ne $group_master($group)} {
    lappend macro_errors "[$inst getName] is a [[$inst getMaster] getName], expected $group_master($group)"
  } else {
    lappend members($group) $inst
  }
}

# Check each SRAM's status, orientation and north edge
# The specification's core corners put the north core edge at 114.480 um.
set north_edge [expr {round(114.480 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_errors "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_errors "[$inst getName] is [$inst getOrient]"
  }
  if {[$box yMax] != $north_edge || [$core yMax] != $north_edge} {
    lappend macro_errors "[$inst getName] top edge at [microns [$box yMax]], core edge at [microns [$core yMax]],\
      specified [microns $north_edge]"
  }
}

# Check that every SRAM pin lies on a track of its layer
# This is the SRAMs' placement grid, on M4 the horizontal tracks at a 48 nm pitch. The 54 nm site grid does not
# apply, because the SRAM widths of 8.36 and 16.72 um are not whole sites, so only the west SRAM of each group lies
# on it.
array set on_track {}
foreach inst $macros {
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {![info exists on_track($layer_name)]} {
      set on_track($layer_name) 1
      set grid [$block findTrackGrid $layer]
      if {$grid ne "NULL"} {
        foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
          set on_track($layer_name,$position) 1
        }
      }
    }
    set pin [$iterm getBBox]
    set doubled [expr {$horizontal ? [$pin yMin] + [$pin yMax] : [$pin xMin] + [$pin xMax]}]
    if {$doubled % 2 != 0 || ![info exists on_track($layer_name,[expr {$doubled / 2}])]} {
      lappend off_track [$mterm getName]
    }
  }
  if {[llength $off_track] > 0} {
    set first [[$inst findITerm [lindex $off_track 0]] getBBox]
    lappend macro_errors "[$inst getName] has [llength $off_track] pins off the tracks of their layer,\
      [lindex $off_track 0] from [microns [$first yMin]] to [microns [$first yMax]]"
  }
}

# Find the edge that holds an SRAM's signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set edge [expr {[$pin xMin] == [$box xMin] ? "west" : [$pin xMax] == [$box xMax] ? "east" : "inside"}]
    if {$edge ni $edges} {
      lappend edges $edge
    }
  }
  return [join $edges " and "]
}

# Check that each pair faces its channel at the floorplan's place
# Each group is a row of mirrored pairs. The west SRAM of a pair has its pins on its east edge and the east one on
# its west edge. The floorplan centres the group on its fraction of the core width and puts its west edge on the site
# grid from the core's west edge. A pair's place is the centre line of its channel, and the channel item checks the
# width, so together they fix every SRAM's x to the database unit.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pairs {}
foreach group {grid line} {
  set count [llength $members($group)]
  if {$count != $group_count($group)} {
    lappend macro_errors "$count $group SRAMs, specified $group_count($group)"
    continue
  }
  set row [lmap entry [lsort -integer -index 0 [lmap inst $members($group) {list [[$inst getBBox] xMin] $inst}]] {
    lindex $entry 1
  }]
  set width [[[lindex $row 0] getMaster] getWidth]
  set channel [expr {round($group_channel($group) * $dbu)}]
  set span [expr {$count * $width + $count / 2 * $channel}]
  set offset [expr {$group_center($group) * [$core dx] - $span / 2.0}]
  set west [expr {[$core xMin] + $site_width * round($offset / $site_width)}]
  for {set index 0} {$index < $count} {incr index 2} {
    set left [lindex $row $index]
    set right [lindex $row $index+1]
    lappend pairs [list $group $left $right]
    foreach inst [list $left $right] side {east west} {
      if {[pin_edge $inst] ne $side} {
        lappend macro_errors "[$inst getName] has its pins on its [pin_edge $inst] edge, expected $side"
      }
    }
    set expected [expr {2 * ($west + $index / 2 * (2 * $width + $channel) + $width) + $channel}]
    set actual [expr {[[$left getBBox] xMax] + [[$right getBBox] xMin]}]
    if {$actual != $expected} {
      lappend macro_errors "[$left getName] and [$right getName] face a channel centred at\
        [microns [expr {$actual / 2.0}]], floorplan [microns [expr {$expected / 2.0}]]"
    }
  }
}
result macros [expr {[llength $macros] == 6 && [llength $pairs] == 3 && [llength $macro_errors] == 0}] \
  "[llength $macros] SRAMs, N or FN, pins on tracks, flush with the north core edge at [microns $north_edge],\
  [llength $pairs] pairs at the floorplan's places"
list_first $macro_errors

# Check the channel widths
# Each channel has the specified width, and the room that the specification asks for: about five hold buffers on every
# input of the two SRAMs that face it, the clock excepted. That room is taken as the channel's area between the
# halos over the SRAM height, filled with the smallest buffer that the flow may use.
set halo [expr {round($macro_halo * $dbu)}]

# Find the smallest buffer that the flow may use
set buffer_area 0
set buffer_name "no buffer"
foreach cell [get_lib_cells */*] {
  set name [get_property $cell name]
  set master [[ord::get_db] findMaster $name]
  set usable [expr {$master ne "NULL" && [get_property $cell is_buffer]}]
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      set usable 0
    }
  }
  if {!$usable} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {$buffer_area == 0 || $area < $buffer_area} {
    set buffer_area $area
    set buffer_name $name
  }
}

# Count the inputs of an SRAM that take hold buffers, which are all but the clock
proc timed_inputs {master} {
  set clocks {}
  foreach cell [get_lib_cells -quiet */[$master getName]] {
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend clocks [get_property $pin name]
      }
    }
  }
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni $clocks} {
      incr count
    }
  }
  return $count
}

# Measure each channel
set channel_errors {}
set widths {}
foreach pair $pairs {
  lassign $pair group left right
  set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  set needed [expr {round($group_channel($group) * $dbu)}]
  set height [[$left getBBox] getDY]
  set inputs [expr {[timed_inputs [$left getMaster]] + [timed_inputs [$right getMaster]]}]
  set least [expr {2 * $halo + int(ceil(5.0 * $inputs * $buffer_area / $height))}]
  lappend widths "[microns $gap] (least [microns $least])"
  if {$gap != $needed} {
    lappend channel_errors "[$left getName] and [$right getName] leave [microns $gap] um, flow setting\
      $group_channel($group)"
  }
  if {$buffer_area == 0 || $gap < $least} {
    lappend channel_errors "[$left getName] and [$right getName] leave [microns $gap] um, but five buffers on each\
      of $inputs inputs need [microns $least]"
  }
}
set detail "[llength $pairs] channels"
if {[llength $widths] > 0} {
  append detail " of [join $widths {, }] um"
}
result channels [expr {[llength $pairs] == 3 && $buffer_area > 0 && [llength $channel_errors] == 0}] \
  "$detail, least widths for five $buffer_name per SRAM input"
list_first $channel_errors

# Check the keep-outs
# Every SRAM has a hard blockage of exactly its halo, every channel a soft one from halo to halo over the height of
# its west SRAM, no other blockage exists, and no cell sits in a halo. The blockages do not move after the
# floorplan, so this holds on the routed database too.
set keepout_errors {}
set wanted {}
set wanted_names {}
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend wanted [list hard $inst $halo_box]
  lappend wanted_names "halo of [$inst getName]"
  lappend halo_boxes [list [$inst getName] {*}$halo_box]
}
foreach pair $pairs {
  lassign $pair group left right
  set channel_box [list [expr {[[$left getBBox] xMax] + $halo}] [[$left getBBox] yMin] \
    [expr {[[$right getBBox] xMin] - $halo}] [[$left getBBox] yMax]]
  lappend wanted [list soft NULL $channel_box]
  lappend wanted_names "channel between [$left getName] and [$right getName]"
}
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  incr $kind
  set index [lsearch -exact $wanted [list $kind [$blockage getInstance] \
    [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]]]
  if {$index >= 0} {
    set wanted [lreplace $wanted $index $index]
    set wanted_names [lreplace $wanted_names $index $index]
  } else {
    lappend keepout_errors "$kind blockage from [microns [$area xMin]] [microns [$area yMin]] to\
      [microns [$area xMax]] [microns [$area yMax]] is neither an SRAM halo nor a channel"
  }
}
foreach missing $wanted name $wanted_names {
  lassign $missing kind inst box
  lappend keepout_errors "no $kind blockage over the $name, from [microns [lindex $box 0]] [microns [lindex $box 1]]\
    to [microns [lindex $box 2]] [microns [lindex $box 3]]"
}
set intruders 0
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  set cell_box [$cell getBBox]
  set x_min [$cell_box xMin]
  set y_min [$cell_box yMin]
  set x_max [$cell_box xMax]
  set y_max [$cell_box yMax]
  foreach halo_box $halo_boxes {
    lassign $halo_box name low_x low_y high_x high_y
    if {$x_min < $high_x && $low_x < $x_max && $y_min < $high_y && $low_y < $y_max} {
      if {$intruders < 10} {
        lappend keepout_errors "[$cell getName] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
result keep-outs [expr {[llength $keepout_errors] == 0 && $hard == 6 && $soft == 3}] \
  "$hard hard and $soft soft blockages for 6 halos of $macro_halo um and 3 channels, $intruders cells in halos"
list_first $keepout_errors

# Check the routing layers
# Signals and clocks must stay on M1 to M7. M8 and M9 carry only the supplies. A via counts on its top layer.
set layer_errors {}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    lappend layer_errors "flow routes on $range"
  }
}
set top_level [[$tech findLayer M7] getRoutingLevel]
proc layer_above {layer} {
  if {![info exists ::layer_above($layer)]} {
    set ::layer_above($layer) [expr {[$layer getRoutingLevel] > $::top_level}]
  }
  return $::layer_above($layer)
}
proc via_top {via} {
  if {![info exists ::via_top($via)]} {
    set ::via_top($via) [$via getTopLayer]
  }
  return $::via_top($via)
}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
set routable_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2} {
    incr routable_nets
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [via_top [expr {$via ne "NULL" ? $via : [$box getBlockVia]}]]
      } else {
        set layer [$box getTechLayer]
      }
      if {[layer_above $layer]} {
        lappend layer_errors "[$net getName] has a special wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set above ""
  $iterator begin $wire
  while {$above eq "" && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [via_top [expr {$via ne "NULL" ? $via : [$shape getVia]}]]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[layer_above $layer]} {
        set above [$layer getName]
        break
      }
    }
  }
  if {$above ne ""} {
    lappend layer_errors "[$net getName] routes on $above"
  }
}
result layers [expr {[llength $layer_errors] == 0}] \
  "signals $signal_layers, clocks $clock_layers, M8 and M9 supply only, $routed_nets routed nets"
list_first $layer_errors

# Check the reserved M7 tracks
# Every third track from the first one of the die carries a full-height obstruction over its centre line, and no
# other track has one. No supply strap may touch a reserved track either. The final stage removes the obstructions
# after routing, so a database in which most nets are routed may have none at all, and then
# check_reserved_tracks.tcl covers its wires.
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
set removed [expr {[llength $obstructions] == 0 && $routed_nets > 0 && 2 * $routed_nets >= $routable_nets}]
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
    if {!$full && !$removed} {
      lappend track_errors "reserved track at [microns $track] has no full-height obstruction"
    }
    if {$strap} {
      lappend track_errors "reserved track at [microns $track] carries a supply strap"
    }
  } elseif {$hit} {
    lappend track_errors "free track at [microns $track] has an obstruction"
  }
}
set obstruction_note [expr {$removed ? "obstructions removed after routing" : "[llength $obstructions] obstructions"}]
result "reserved M7 tracks" [expr {[llength $track_errors] == 0 && $reserved > 0}] \
  "$reserved of [llength $tracks] tracks reserved, $obstruction_note, [llength $straps] M7 straps"
list_first $track_errors

# Check the SLVT share
# Taps, fill, decaps and the macros are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]] || [string match *DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
result "SLVT share" [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "%d of %d cells SLVT (%.1f%%, limit %.0f%%)" $slvt $cells $slvt_share $slvt_limit]

# Classify a master as a buffer, an inverter or other logic from its Liberty cell
proc cell_kind {master} {
  set name [$master getName]
  if {![info exists ::cell_kind($name)]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    set ::cell_kind($name) $kind
  }
  return $::cell_kind($name)
}

# Follow a net back through buffers and inverters to its source
# The result is the kind of source (port, pin or none), its name, the number of inverters passed, and for a pin
# the driving instance and its pin name.
proc trace_back {net} {
  set inversions 0
  for {set step 0} {$step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions "" ""]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none "undriven net [$net getName]" $inversions "" ""]
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[cell_kind [$inst getMaster]] eq "other"} {
      return [list pin "[$inst getName]/$pin" $inversions $inst $pin]
    }
    if {[cell_kind [$inst getMaster]] eq "inverter"} {
      incr inversions
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return [list none "[$inst getName] with an open input" $inversions "" ""]
    }
    set net [$input getNet]
  }
  return [list none "a loop of buffers at [$net getName]" $inversions "" ""]
}

# Check that every flop is a scan flop
# The timer lists the SRAM macros as registers too, so they are left out. The scan enable may reach a flop through
# buffers and pairs of inverters.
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
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL"} {
    lappend plain "[$inst getName] has SE open"
    continue
  }
  if {![info exists enable_source($enable)]} {
    set enable_source($enable) [trace_back $enable]
  }
  lassign $enable_source($enable) kind source inversions
  if {$kind ne "port" || $source ne "scan_en" || $inversions % 2 != 0} {
    lappend plain "[$inst getName] has SE from $source with $inversions inversions"
  } else {
    incr scan
  }
}
result "scan flops" [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops with SE on scan_en, [llength $plain] others"
list_first $plain

# Trace every scan input back to the port or flop that feeds it
# Each chain runs from port scan_in[i] through SI and QN of its flops to port scan_out[i]. Buffers and inverters
# may sit on any link, and the last flop reaches scan_out[i] through an AND with scan_en.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chain_errors {}
set tie_net [$block findNet $scan_tie_net]
if {$tie_net ne "NULL"} {
  lappend chain_errors "$scan_tie_net is still there with [llength [$tie_net getITerms]] pins, so the chains are not stitched"
}
if {[$block findInst $scan_tie_cell] ne "NULL"} {
  lappend chain_errors "the tie cell $scan_tie_cell is still there"
}
array set head {}
array set next {}
foreach inst $scan_flops {
  set name [$inst getName]
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    lappend chain_errors "$name has SI open"
    continue
  }
  lassign [trace_back $net] kind source inversions driver pin
  if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> index] && $index < $chain_count} {
    if {[info exists head($index)]} {
      lappend chain_errors "$source feeds both $head($index) and $name"
    } else {
      set head($index) $name
    }
  } elseif {$kind eq "pin" && $pin eq "QN" && [string match $scan_flop_pattern [[$driver getMaster] getName]]} {
    set previous [$driver getName]
    if {[info exists next($previous)]} {
      lappend chain_errors "$previous feeds both $next($previous) and $name"
    } else {
      set next($previous) $name
    }
  } else {
    lappend chain_errors "SI of $name comes from $source"
  }
}

# Walk each chain from its scan input to its scan output
set chains {}
array set chain_of {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain {}
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set last ""
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    lappend chain_errors "scan_out\[$index\] is missing or open"
  } else {
    lassign [trace_back [$out_port getNet]] kind source inversions driver pin
    if {$kind eq "pin" && [string match AND2* [[$driver getMaster] getName]] &&
        [lindex [trace_back [[$driver findITerm B] getNet]] 1] eq "scan_en"} {
      lassign [trace_back [[$driver findITerm A] getNet]] kind source inversions driver pin
    }
    if {$kind eq "pin" && $pin eq "QN" && [string match $scan_flop_pattern [[$driver getMaster] getName]]} {
      set last [$driver getName]
    } else {
      lappend chain_errors "scan_out\[$index\] comes from $source"
    }
  }
  if {![info exists head($index)]} {
    lappend chain_errors "scan_in\[$index\] feeds no scan flop"
    lappend chains $chain
    continue
  }
  set current $head($index)
  while {1} {
    if {[info exists chain_of($current)]} {
      lappend chain_errors "chain $index runs into $current, which is already in chain $chain_of($current)"
      break
    }
    set chain_of($current) $index
    lappend chain $current
    if {![info exists next($current)]} {
      break
    }
    set current $next($current)
  }
  if {$last ne "" && [lindex $chain end] ne $last} {
    lappend chain_errors "chain $index ends at [lindex $chain end], but scan_out\[$index\] comes from $last"
  }
  lappend chains $chain
}
set orphans 0
foreach inst $scan_flops {
  if {![info exists chain_of([$inst getName])]} {
    if {$orphans < 5} {
      lappend chain_errors "[$inst getName] is in no chain"
    }
    incr orphans
  }
}
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result "scan chains" [expr {[llength $chain_errors] == 0 && [llength $scan_flops] > 0}] \
  "$chain_count chains hold [array size chain_of] of [llength $scan_flops] scan flops, $orphans in no chain"
list_first $chain_errors

# Check the chain lengths
result "scan chain lengths" [expr {$shortest > 0 && $longest - $shortest <= 1}] \
  "$shortest to $longest flops per chain (balanced within one)"

# Check that no chain ends on a synchronizer first stage
# The first stage is the synchronizer flop whose D comes from the reset port.
set first_stages {}
foreach inst $scan_flops {
  if {![regexp {^(u_rst_sync|u_axi_rst_sync)[./]} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL" && [lindex [trace_back $net] 0] eq "port"
      && [lindex [trace_back $net] 1] in {rst_n axi_rst_n}} {
    lappend first_stages [$inst getName]
  }
}
set end_errors {}
if {[llength $first_stages] != 2} {
  lappend end_errors "found [llength $first_stages] synchronizer first stages ($first_stages), expected 2"
}
for {set index 0} {$index < $chain_count} {incr index} {
  if {[lindex $chains $index end] in $first_stages} {
    lappend end_errors "chain $index ends on [lindex $chains $index end]"
  }
}
result "scan chain ends" [expr {[llength $end_errors] == 0}] \
  "chain ends against the synchronizer first stages [join $first_stages {, }]"
list_first $end_errors

# Compare the chains with the chain file
# Names in the file may carry the escapes of the netlist, so backslashes are ignored on both sides.
set file_errors {}
if {![file readable $chain_file]} {
  lappend file_errors "$chain_file cannot be read"
} else {
  set handle [open $chain_file]
  set listed {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields index count
    set names [lrange $fields 2 end]
    if {![string is integer -strict $index] || ![string is integer -strict $count] || $count != [llength $names]} {
      lappend file_errors "unreadable line: [string range $line 0 60]"
      continue
    }
    if {[dict exists $listed $index]} {
      lappend file_errors "chain $index is listed twice"
      continue
    }
    dict set listed $index [lmap name $names {string map {\\ {}} $name}]
  }
  close $handle
  for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $listed $index]} {
      lappend file_errors "chain $index is not in the file"
      continue
    }
    set expected [dict get $listed $index]
    set actual [lmap name [lindex $chains $index] {string map {\\ {}} $name}]
    if {$expected ne $actual} {
      set position 0
      while {[lindex $expected $position] eq [lindex $actual $position]} {
        incr position
      }
      lappend file_errors [format "chain %d differs at flop %d: file %s, database %s (lengths %d and %d)" $index \
        $position [lindex $expected $position] [lindex $actual $position] [llength $expected] [llength $actual]]
    }
  }
  if {[dict size $listed] != $chain_count} {
    lappend file_errors "the file lists [dict size $listed] chains"
  }
}
result "scan chain file" [expr {[llength $file_errors] == 0}] "$chain_file against the chains in the database"
list_first $file_errors

finish
