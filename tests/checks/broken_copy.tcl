# Broken copy of a flow database

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 4 FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../../flow/setup.tcl

set source_db $::env(SOURCE_DB)
read_db $source_db
set block [ord::get_db_block]

# Find the first net with a driver and a load
proc first_signal_net {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2} {
      return $net
    }
  }
  error "No signal net found in $::source_db."
}

# Add a straight wire to a net, after its routing if it has any
proc add_wire {net layer x_start y_start x_end y_end} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath $layer ROUTED
  $encoder addPoint $x_start $y_start
  $encoder addPoint $x_end $y_end
  $encoder end
}

# Write the copy to BAD_DB, or under build/dbcheck by name
proc write_copy {name} {
  set path [expr {[info exists ::env(BAD_DB)] ? $::env(BAD_DB) : "build/dbcheck/$name.odb"}]
  file mkdir [file dirname $path]
  write_db $path
  puts "bad: wrote $path"
}
