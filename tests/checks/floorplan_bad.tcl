# Database that breaks a floorplan rule

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 4 FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../../flow/setup.tcl

set source_db $::env(SOURCE_DB)
set mode $::env(MODE)
set bad_db [expr {[info exists ::env(BAD_DB)] ? $::env(BAD_DB) : "build/dbcheck/floorplan_$mode.odb"}]
file mkdir [file dirname $bad_db]

read_db $source_db
set block [ord::get_db_block]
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
  set victim ""
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2} {
      set victim $net
      break
    }
  }
  set encoder [odb::dbWireEncoder]
  set wire [$victim getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $victim]
  } else {
    $encoder append $wire
  }
  set y [lindex [[$block findTrackGrid $m8] getGridY] 100]
  $encoder newPath $m8 ROUTED
  $encoder addPoint [expr {[$core xMin] + 2000}] $y
  $encoder addPoint [expr {[$core xMin] + 12000}] $y
  $encoder end
  puts "bad: [$victim getName] has an M8 wire"
} else {
  error "MODE must be slvt, obstructions or layer."
}

write_db $bad_db
puts "bad: wrote $bad_db"
