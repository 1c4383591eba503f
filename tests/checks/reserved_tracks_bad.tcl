# Database with wires on a reserved M7 track

source [file dirname [info script]]/broken_copy.tcl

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
set victim [first_signal_net]
add_wire $victim $m7 $track $y_low $track $y_high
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

write_copy reserved_tracks_bad
