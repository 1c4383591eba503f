# Loupe-AWB placement picture

source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# Write the outline, macros, blockages, pins and cells as boxes
# Flops are named after their registers, so they are grouped by unit. Other cells keep no unit in their names.
proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set shapes [open $build_dir/place_shapes.txt w]
puts $shapes "dbu [$block getDbUnitsPerMicron]"
puts $shapes [box_line die [$block getDieArea]]
puts $shapes [box_line core [$block getCoreArea]]
foreach blockage [$block getBlockages] {
  puts $shapes [box_line [expr {[$blockage isSoft] ? "channel" : "halo"}] [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match SDF* [$master getName]] && [regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit]} {
    set kind $unit
  } else {
    set kind cell
  }
  puts $shapes [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes [box_line pin $box]
    }
  }
}
close $shapes
puts "image: wrote $build_dir/place_shapes.txt"
