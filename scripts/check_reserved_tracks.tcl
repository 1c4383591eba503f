# Loupe-AWB reserved M7 track check

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 4 FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/check_report.tcl

set db_path [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Read the database
puts "check: reading $db_path"
if {![file readable $db_path]} {
  result database 0 "$db_path cannot be read"
  finish
}
read_db $db_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer $reserved_layer]

# Find the reserved tracks
# They are taken from the layer's own track grid, because the obstructions that mark them are removed before the
# abstract is written. The first track inside the die and every third one after it are reserved.
set grid [$block findTrackGrid $m7]
set tracks {}
if {$grid ne "NULL"} {
  foreach track [lsort -integer -unique [$grid getGridX]] {
    if {$track >= [$die xMin] && $track <= [$die xMax]} {
      lappend tracks $track
    }
  }
}
set centres {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
  lappend centres [lindex $tracks $index]
}
set half_width [expr {round($reserved_width * $dbu / 2)}]
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    incr obstructions
  }
}
set first [expr {[llength $centres] > 0 ? "[microns [lindex $centres 0]] um" : "nowhere"}]
result "reserved tracks" [expr {[$m7 getDirection] eq "VERTICAL" && [llength $centres] > 0}] \
  [format "%d of %d %s tracks, first at %s, centre line regions %.0f nm wide, %d obstructions left" \
  [llength $centres] [llength $tracks] $reserved_layer $first [expr {2000.0 * $half_width / $dbu}] $obstructions]
if {[llength $centres] == 0} {
  finish
}

# Return the reserved centre line that a span crosses, or nothing
proc reserved_track {x_min x_max} {
  set index [lsearch -sorted -integer -bisect $::centres [expr {$x_max + $::half_width - 1}]]
  if {$index >= 0 && [lindex $::centres $index] + $::half_width > $x_min} {
    return [lindex $::centres $index]
  }
  return ""
}

proc violation {list_name owner x_min y_min x_max y_max} {
  upvar $list_name found
  set centre [reserved_track $x_min $x_max]
  if {$centre ne ""} {
    lappend found [format "%s at x %s to %s, y %s to %s covers the track at %s" $owner [microns $x_min] \
      [microns $x_max] [microns $y_min] [microns $y_max] [microns $centre]]
  }
}

# Collect the M7 boxes of a via, relative to its origin
proc via_boxes {via} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::m7} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_cache($via) $boxes
  }
  return $::via_cache($via)
}

# Check a wire shape or a via against the reserved tracks
# A routed wire gives its block vias with getVia and a special wire with getBlockVia, so the caller names the method.
proc check_shape {list_name count_name net shape kind block_via} {
  upvar $list_name found $count_name count
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape $block_via]
    }
    lassign [$shape getViaXY] x y
    foreach box [via_boxes $via] {
      lassign $box x_min y_min x_max y_max
      incr count
      violation found "[$net getName] via [$via getName]" [expr {$x + $x_min}] [expr {$y + $y_min}] \
        [expr {$x + $x_max}] [expr {$y + $y_max}]
    }
  } elseif {[$shape getTechLayer] eq $::m7} {
    incr count
    violation found "[$net getName] $kind" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
}

# Check routed wires and their vias
set wire_errors {}
set wire_shapes 0
set routed_nets 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      check_shape wire_errors wire_shapes $net [$path_shape cget -shape] wire getVia
    }
  }
}
result "signal and clock wires" [expr {[llength $wire_errors] == 0}] \
  "$wire_shapes $reserved_layer shapes and via enclosures on $routed_nets routed nets, [llength $wire_errors] on reserved tracks"
list_first $wire_errors

# Check special wires and their vias
set special_errors {}
set special_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      check_shape special_errors special_shapes $net $box "special wire" getBlockVia
    }
  }
}
result "special wires" [expr {[llength $special_errors] == 0}] \
  "$special_shapes $reserved_layer shapes and via enclosures, [llength $special_errors] on reserved tracks"
list_first $special_errors

# Check block pins and macro geometry
set pin_errors {}
set pin_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        incr pin_shapes
        violation pin_errors "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set transform [$inst getTransform]
  foreach box $boxes {
    if {[$box getTechLayer] ne $m7} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    incr pin_shapes
    violation pin_errors "macro [$inst getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
result "pins and macros" [expr {[llength $pin_errors] == 0}] \
  "$pin_shapes $reserved_layer pin and macro shapes, [llength $pin_errors] on reserved tracks"
list_first $pin_errors

# Check metal fill
set fill_errors {}
set fill_shapes 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7} {
    set rect [$fill getRect]
    incr fill_shapes
    violation fill_errors "fill" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
result "metal fill" [expr {[llength $fill_errors] == 0}] \
  "$fill_shapes $reserved_layer fill shapes, [llength $fill_errors] on reserved tracks"
list_first $fill_errors

finish
