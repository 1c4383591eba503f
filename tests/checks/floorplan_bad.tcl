# Database that breaks a floorplan rule

source [file dirname [info script]]/broken_copy.tcl

set mode $::env(MODE)
set db [ord::get_db]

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
} else {
  error "MODE must be slvt, obstructions or layer."
}

write_copy floorplan_$mode
