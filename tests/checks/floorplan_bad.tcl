# Database that breaks a floorplan rule

source [file dirname [info script]]/broken_copy.tcl

set mode $::env(MODE)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]

# Find one SRAM by its instance name
proc find_macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "No macro matches $pattern in $::source_db."
}

# Shift an instance, whatever its placement status
proc shift {inst dx dy} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

# Move a macro with its halo blockage, the soft blockages of the channels and the cells that the new halo covers
proc move_macro {inst dx dy} {
  foreach blockage [$::block getBlockages] {
    if {[$blockage getInstance] eq $inst && ![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  shift $inst $dx $dy
  set box [$inst getBBox]
  set halo [expr {round($::macro_halo * $::dbu)}]
  set low_x [expr {[$box xMin] - $halo}]
  set low_y [expr {[$box yMin] - $halo}]
  set high_x [expr {[$box xMax] + $halo}]
  set high_y [expr {[$box yMax] + $halo}]
  odb::dbBlockage_create $::block $low_x $low_y $high_x $high_y $inst
  set pushed 0
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach cell [$::block getInsts] {
    set cell_box [$cell getBBox]
    if {![[$cell getMaster] isBlock] && [$cell_box xMin] < $high_x && $low_x < [$cell_box xMax]
        && [$cell_box yMin] < $high_y && $low_y < [$cell_box yMax]} {
      # Push the cell out of the halo on its own side, since the cells that the halo covers depend on the placement
      if {[$cell_box xMin] + [$cell_box xMax] < 2 * $center} {
        shift $cell [expr {$low_x - [$cell_box xMax]}] 0
      } else {
        shift $cell [expr {$high_x - [$cell_box xMin]}] 0
      }
      incr pushed
    }
  }
  fit_channel_blockages
  puts "bad: [$inst getName] moved by $dx $dy with $pushed cells at its halo"
}

# Fit a soft blockage to every channel again, from halo to halo over the height of its west SRAM
proc fit_channel_blockages {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set halo [expr {round($::macro_halo * $::dbu)}]
  foreach left $macros {
    foreach right $macros {
      set left_box [$left getBBox]
      set right_box [$right getBBox]
      set gap [expr {[$right_box xMin] - [$left_box xMax]}]
      if {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && [$left getMaster] eq [$right getMaster]
          && $gap > 0 && $gap <= 20 * $::dbu} {
        set blockage [odb::dbBlockage_create $::block [expr {[$left_box xMax] + $halo}] [$left_box yMin] \
          [expr {[$right_box xMin] - $halo}] [$left_box yMax]]
        $blockage setSoft
      }
    }
  }
}

# Replace a blockage by one with the given corners
proc reshape_blockage {blockage x_min y_min x_max y_max} {
  set soft [$blockage isSoft]
  set inst [$blockage getInstance]
  odb::dbBlockage_destroy $blockage
  if {$inst eq "NULL"} {
    set blockage [odb::dbBlockage_create $::block $x_min $y_min $x_max $y_max]
  } else {
    set blockage [odb::dbBlockage_create $::block $x_min $y_min $x_max $y_max $inst]
  }
  if {$soft} {
    $blockage setSoft
  }
  puts "bad: [expr {$soft ? "soft" : "hard"}] blockage now from $x_min $y_min to $x_max $y_max"
}

# Find the soft blockage that starts at an x
proc find_soft_blockage {x_min} {
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft] && [[$blockage getBBox] xMin] == $x_min} {
      return $blockage
    }
  }
  error "No soft blockage starts at $x_min in $::source_db."
}

if {$mode eq "slvt"} {
  # Swap every LVT logic cell that has an SLVT twin, leaving the flops and clock gates alone
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![string match *_L $name] || [regexp {^(SDF|DFF|ICG)} $name]} {
      continue
    }
    set twin [$db findMaster [string range $name 0 end-2]_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "bad: $swapped cells swapped to SLVT"
} elseif {$mode eq "obstructions"} {
  # Remove the reserved-track obstructions from an unrouted database
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [[$db getTech] findLayer $reserved_layer]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "bad: $removed $reserved_layer obstructions removed"
} elseif {$mode eq "layer"} {
  # Route a signal net on M8
  set tech [$db getTech]
  set m8 [$tech findLayer M8]
  set core [$block getCoreArea]
  set victim [first_signal_net]
  set y [lindex [[$block findTrackGrid $m8] getGridY] 100]
  add_wire $victim $m8 [expr {[$core xMin] + 2000}] $y [expr {[$core xMin] + 12000}] $y
  puts "bad: [$victim getName] has an M8 wire"
} elseif {$mode eq "utilization"} {
  # Add unconnected buffers worth 1.5 points of the core to the start database
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set count [expr {int(ceil(0.015 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight])))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer extra_buffer_$index
  }
  puts "bad: $count [$buffer getName] added"
} elseif {$mode eq "outline"} {
  # Lower the die top by one row
  set die [$block getDieArea]
  set outline [odb::Rect]
  $outline init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - [$site getHeight]}]
  $block setDieArea $outline
  puts "bad: die top lowered to [$outline yMax]"
} elseif {$mode eq "pins"} {
  # Move one pixel input to the east edge
  foreach bterm [$block getBTerms] {
    if {[string match pix_in_* [$bterm getName]]} {
      break
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {double([[$block getDieArea] xMax]) - [$box getDX] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  place_pin -pin_name [$bterm getName] -layer $pin_side_layer -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] -force_to_die_boundary
  puts "bad: [$bterm getName] moved to the east edge"
} elseif {$mode eq "macros"} {
  # Lift one SRAM a row above the north core edge
  set inst [find_macro *u_grid_ram0*]
  move_macro $inst 0 [$site getHeight]
  puts "bad: [$inst getName] top edge at [[$inst getBBox] yMax], core edge at [[$block getCoreArea] yMax]"
} elseif {$mode eq "sram_x"} {
  # Move the second line memory pair east by one site, which leaves its channel as it is
  move_macro [find_macro *u_line_ram2*] [$site getWidth] 0
  move_macro [find_macro *u_line_ram3*] [$site getWidth] 0
} elseif {$mode eq "sram_grid"} {
  # Lower one line memory by a quarter of the M4 track pitch
  set tracks [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridY]
  move_macro [find_macro *u_line_ram3*] 0 [expr {([lindex $tracks 0] - [lindex $tracks 1]) / 4}]
} elseif {$mode eq "channels"} {
  # Narrow the first line memory channel by one site on each side, about its centre line
  set left [find_macro *u_line_ram0*]
  set right [find_macro *u_line_ram1*]
  move_macro $left [$site getWidth] 0
  move_macro $right [expr {-[$site getWidth]}] 0
  puts "bad: [$left getName] and [$right getName] [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}] apart"
} elseif {$mode eq "channel_room"} {
  # Close the grid memory channel to twelve sites between the halos, below the room for five buffers per SRAM input
  # The taps in the channel are removed and its other cells stacked in the strip that stays free, one to a row of
  # their own orientation, because the halos would otherwise push them into each other.
  set left [find_macro *u_grid_ram0*]
  set right [find_macro *u_grid_ram1*]
  set halo [expr {round($macro_halo * $dbu)}]
  set low_x [[$left getBBox] xMax]
  set high_x [[$right getBBox] xMin]
  set step [expr {($high_x - $low_x - 2 * $halo - 12 * [$site getWidth]) / 2}]
  set core_bottom [[$block getCoreArea] yMin]
  set top_row [expr {([[$left getBBox] yMax] - $core_bottom) / [$site getHeight] - 1}]
  set free_row([expr {$top_row % 2}]) $top_row
  set free_row([expr {($top_row - 1) % 2}]) [expr {$top_row - 1}]
  set bottom_row [expr {([[$left getBBox] yMin] - $halo - $core_bottom) / [$site getHeight] - 2}]
  set low_row([expr {$bottom_row % 2}]) $bottom_row
  set low_row([expr {($bottom_row - 1) % 2}]) [expr {$bottom_row - 1}]
  set removed 0
  set stacked 0
  set lowered 0
  foreach cell [$block getInsts] {
    set box [$cell getBBox]
    if {[[$cell getMaster] isBlock] || [$box xMax] <= $low_x || [$box xMin] >= $high_x
        || [$box yMax] <= [[$left getBBox] yMin] - $halo} {
      continue
    }
    if {[[$cell getMaster] getType] eq "CORE_WELLTAP" || [string match ENDCAP* [[$cell getMaster] getType]]} {
      odb::dbInst_destroy $cell
      incr removed
      continue
    }
    set parity [expr {(([$box yMin] - $core_bottom) / [$site getHeight]) % 2}]

    # Take a cell wider than the free strip below the halos instead, since it would reach into one
    if {[$box getDX] > 12 * [$site getWidth]} {
      set y [expr {$core_bottom + $low_row($parity) * [$site getHeight]}]
      incr low_row($parity) -2
      shift $cell 0 [expr {$y - [$box yMin]}]
      incr lowered
      continue
    }
    set y [expr {$core_bottom + $free_row($parity) * [$site getHeight]}]
    incr free_row($parity) -2
    shift $cell [expr {$low_x + $step + $halo - [$box xMin]}] [expr {$y - [$box yMin]}]
    incr stacked
  }
  puts "bad: $removed taps removed from the channel, $stacked cells stacked in its middle and $lowered below it"
  move_macro $left $step 0
  move_macro $right [expr {-$step}] 0
  puts "bad: [$left getName] and [$right getName] [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}] apart"
} elseif {$mode eq "halo_cell"} {
  # Move one logic cell into the halo under a grid SRAM
  set macro [find_macro *u_grid_ram0*]
  set box [$macro getBBox]
  set y [expr {[$box yMin] - round($macro_halo * $dbu / 2)}]
  set y [expr {$y - ($y - [[$block getCoreArea] yMin]) % [$site getHeight]}]
  foreach victim [$block getInsts] {
    if {[[$victim getMaster] getType] eq "CORE"} {
      break
    }
  }
  $victim setLocation [$box xMin] $y
  puts "bad: [$victim getName] moved to [$box xMin] $y under [$macro getName]"
} elseif {$mode eq "soft_blockage"} {
  # Remove one channel's soft blockage
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      break
    }
  }
  set box [$blockage getBBox]
  puts "bad: soft blockage from [$box xMin] [$box yMin] to [$box xMax] [$box yMax] removed"
  odb::dbBlockage_destroy $blockage
} elseif {$mode eq "soft_moved"} {
  # Move the grid memory channel's soft blockage east by one site
  set box [[find_macro *u_grid_ram0*] getBBox]
  set blockage [find_soft_blockage [expr {[$box xMax] + round($macro_halo * $dbu)}]]
  set area [$blockage getBBox]
  set step [$site getWidth]
  reshape_blockage $blockage [expr {[$area xMin] + $step}] [$area yMin] [expr {[$area xMax] + $step}] [$area yMax]
} elseif {$mode eq "halo_grown"} {
  # Widen the halo blockage of one line memory by one site on its west side
  set macro [find_macro *u_line_ram1*]
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq $macro} {
      set area [$blockage getBBox]
      reshape_blockage $blockage [expr {[$area xMin] - [$site getWidth]}] [$area yMin] [$area xMax] [$area yMax]
    }
  }
} elseif {$mode eq "halo_blockage"} {
  # Remove the halo blockage of one line memory
  set macro [find_macro *u_line_ram2*]
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq $macro} {
      odb::dbBlockage_destroy $blockage
    }
  }
  puts "bad: halo blockage of [$macro getName] removed"
} else {
  error "MODE must be slvt, obstructions, layer, utilization, outline, pins, macros, sram_x, sram_grid, channels,\
    channel_room, halo_cell, soft_blockage, soft_moved, halo_grown or halo_blockage."
}

write_copy floorplan_$mode
