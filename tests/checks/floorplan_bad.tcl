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

# Move a macro with its halo blockage and the cells that the new halo covers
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
  foreach cell [$::block getInsts] {
    set cell_box [$cell getBBox]
    if {![[$cell getMaster] isBlock] && [$cell_box xMin] < $high_x && $low_x < [$cell_box xMax]
        && [$cell_box yMin] < $high_y && $low_y < [$cell_box yMax]} {
      shift $cell $dx $dy
      incr pushed
    }
  }
  puts "bad: [$inst getName] moved by $dx $dy with $pushed cells at its halo"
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
} elseif {$mode eq "channels"} {
  # Narrow the first line memory channel to one site under its width
  set left [find_macro *u_line_ram0*]
  set right [find_macro *u_line_ram1*]
  set narrow [expr {round($line_channel * $dbu) - [$site getWidth]}]
  move_macro $right [expr {[[$left getBBox] xMax] + $narrow - [[$right getBBox] xMin]}] 0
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
  error "MODE must be slvt, obstructions, layer, utilization, outline, pins, macros, channels, halo_cell,\
    soft_blockage or halo_blockage."
}

write_copy floorplan_$mode
