# Database with wires on a reserved M7 track

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 4 FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../../flow/setup.tcl

set source_db $::env(SOURCE_DB)
set bad_db [expr {[info exists ::env(BAD_DB)] ? $::env(BAD_DB) : "build/dbcheck/reserved_tracks_bad.odb"}]
file mkdir [file dirname $bad_db]

read_db $source_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer $reserved_layer]
set core [$block getCoreArea]

# Pick the reserved track in the middle of the core
set tracks [[$block findTrackGrid $m7] getGridX]
set index [expr {$reserved_period * ([llength $tracks] / (2 * $reserved_period))}]
set track [lindex $tracks $index]
set y_low [expr {[$core yMin] + [$core dy] / 3}]
set y_high [expr {$y_low + 10 * $dbu}]

# Add a signal wire on the track
# The first net with a driver and a load gets the wire, appended to its routing if it has any.
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  error "No signal net found in $source_db."
}
set encoder [odb::dbWireEncoder]
set wire [$victim getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $victim]
} else {
  $encoder append $wire
}
$encoder newPath $m7 ROUTED
$encoder addPoint $track $y_low
$encoder addPoint $track $y_high
$encoder end
puts "bad: [$victim getName] has an $reserved_layer wire at x [expr {$track / double($dbu)}] um,\
  y [expr {$y_low / double($dbu)}] to [expr {$y_high / double($dbu)}] um"

# Add a supply strap on the next reserved track
set power ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set power $net
    break
  }
}
if {$power eq ""} {
  error "No power net found in $source_db."
}
set strap_track [lindex $tracks [expr {$index + $reserved_period}]]
set half [expr {[$m7 getWidth] / 2}]
set swire [odb::dbSWire_create $power ROUTED]
odb::dbSBox_create $swire $m7 [expr {$strap_track - $half}] $y_low [expr {$strap_track + $half}] $y_high STRIPE
puts "bad: [$power getName] has an $reserved_layer strap at x [expr {$strap_track / double($dbu)}] um"

write_db $bad_db
puts "bad: wrote $bad_db"
