# Loupe-AWB abstract

source [file dirname [info script]]/setup.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer $reserved_layer]
set views_dir $build_dir/views
file mkdir $views_dir

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect_line {box} {
  lassign $box x1 y1 x2 y2
  return "      RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# Cover the die on one layer, leaving a hole for each pin
# The layer is cut into horizontal slabs at every hole edge, and each slab into the spans between holes. A slab whose
# spans equal those of the slab below extends its rectangles instead of starting new ones.
proc cover_die {holes} {
  set die $::die
  set edges [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  set previous ""
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set bottom [lindex $edges $index]
    set top [lindex $edges $index+1]
    set crossing {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $bottom && [lindex $hole 3] >= $top} {
        lappend crossing $hole
      }
    }
    set spans {}
    set cursor [$die xMin]
    foreach hole [lsort -integer -index 0 $crossing] {
      if {[lindex $hole 0] > $cursor} {
        lappend spans [list $cursor [lindex $hole 0]]
      }
      set cursor [expr {max($cursor, [lindex $hole 2])}]
    }
    if {$cursor < [$die xMax]} {
      lappend spans [list $cursor [$die xMax]]
    }
    if {$spans eq $previous} {
      set open [lmap rect $open {lreplace $rect 3 3 $top}]
      continue
    }
    lappend rects {*}$open
    set open [lmap span $spans {list [lindex $span 0] $bottom [lindex $span 1] $top}]
    set previous $spans
  }
  return [concat $rects $open]
}

# Collect the pin shapes
# The supply pins are the M9 straps, where the top level feeds the block.
set pin_shapes {}
set holes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [$layer getName] $rect]
      set space [$layer getSpacing]
      dict lappend holes [$layer getName] [list \
        [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
        [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
    }
  }
  if {![llength $shapes]} {
    utl::error FLW 701 "Port [$bterm getName] has no pin shape."
  }
  lappend pin_shapes [list $bterm $shapes]
}
puts "abstract: [llength $pin_shapes] pins"

# Cover M1 to M6 and M8 over the whole die
# The block routes signals on M1 to M6 almost everywhere and has its supply straps on M8, so those layers are
# closed to the top level except for a spacing-wide hole around each pin, which is reached from outside the die.
set obstructions {}
foreach name {M1 M2 M3 M4 M5 M6 M8} {
  set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
  dict set obstructions $name [cover_die $layer_holes]
  puts "abstract: $name covered by [llength [dict get $obstructions $name]] rectangles around [llength $layer_holes] pins"
}

# Find the reserved M7 tracks
# A top-level wire of minimum width on a reserved track needs the layer's spacing on both sides, so no obstruction
# may come closer to the track's centre line than that.
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set reserved {}
set free {}
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {$index % $reserved_period == 0} {
    lappend reserved [lindex $tracks $index]
  } else {
    lappend free [lindex $tracks $index]
  }
}
set half_width [expr {[$m7 getWidth] / 2}]
set keep_clear [expr {$half_width + [$m7 getSpacing]}]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
puts "abstract: [llength $tracks] $reserved_layer tracks, [llength $reserved] reserved, [microns $keep_clear] um kept clear\
  on each side of a reserved track"

# Collect the block's M7 shapes
set m7_shapes {}
proc add_via_shapes {via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m7} {
      lappend ::m7_shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          add_via_shapes $via {*}[$shape getViaXY]
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend m7_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via_shapes $via {*}[$box getViaXY]
      } elseif {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7} {
    set rect [$fill getRect]
    lappend m7_shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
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
  foreach box $boxes {
    if {[$box getTechLayer] eq $m7} {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      [$inst getTransform] apply $rect
      lappend m7_shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}
puts "abstract: [llength $m7_shapes] block shapes on $reserved_layer"

# Widen each M7 shape to the free tracks it touches
# Every obstruction then has the footprint of one or more whole free tracks, and the shapes on one footprint merge
# along the track. The router's patches are not among a wire's shapes and reach a few nanometres past its end, so
# each shape is also extended by one track pitch along the track. A shape too close to a reserved track stops the run, because no obstruction could cover it and
# keep the track open.
set spans {}
foreach shape $m7_shapes {
  lassign $shape x1 y1 x2 y2
  set index [lsearch -sorted -integer -bisect $reserved [expr {$x2 + $keep_clear - 1}]]
  if {$index >= 0 && [lindex $reserved $index] + $keep_clear > $x1} {
    utl::error FLW 702 "$reserved_layer shape [microns $x1] [microns $y1] [microns $x2] [microns $y2] lies within\
      [microns $keep_clear] um of the reserved track at [microns [lindex $reserved $index]]."
  }
  set left $x1
  set right $x2
  set first [expr {[lsearch -sorted -integer -bisect $free [expr {$x1 - $half_width}]] + 1}]
  set last [lsearch -sorted -integer -bisect $free [expr {$x2 + $half_width - 1}]]
  foreach track [lrange $free $first $last] {
    set left [expr {min($left, $track - $half_width)}]
    set right [expr {max($right, $track + $half_width)}]
  }
  set die [$block getDieArea]
  set y1 [expr {max([$die yMin], $y1 - $track_pitch)}]
  set y2 [expr {min([$die yMax], $y2 + $track_pitch)}]
  dict lappend spans [list $left $right] [list $y1 $y2]
}
set m7_rects {}
dict for {span ranges} $spans {
  lassign $span left right
  set bottom ""
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range y1 y2
    if {$bottom ne "" && $y1 <= $top} {
      set top [expr {max($top, $y2)}]
      continue
    }
    if {$bottom ne ""} {
      lappend m7_rects [list $left $bottom $right $top]
    }
    set bottom $y1
    set top $y2
  }
  lappend m7_rects [list $left $bottom $right $top]
}
dict set obstructions $reserved_layer [lsort -integer -index 0 $m7_rects]
puts "abstract: $reserved_layer covered by [llength $m7_rects] rectangles on [dict size $spans] free track footprints"

# Write the abstract
set lef_file $views_dir/$top_name.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top_name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top_name 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
foreach entry $pin_shapes {
  lassign $entry bterm shapes
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} [$bterm getSigType]]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set current ""
  foreach shape [lsort -index 0 $shapes] {
    lassign $shape layer rect
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "  [rect_line $rect]"
  }
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
}
puts $lef "  OBS"
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
  puts $lef "    LAYER $name ;"
  foreach rect [dict get $obstructions $name] {
    puts $lef [rect_line $rect]
  }
}
puts $lef "  END"
puts $lef "END $top_name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: wrote $lef_file, [file size $lef_file] bytes"
