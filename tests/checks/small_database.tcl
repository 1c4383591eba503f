# Small placed database for the check self-tests

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 4 FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../../flow/setup.tcl

set netlist $::env(SMALL_NETLIST)
set out_db $::env(SMALL_DB)

# Read the kit and the netlist
read_kit_lefs
read_kit_liberty
read_verilog $netlist
link_design $top_name
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Make a 3:2 outline with tracks
initialize_floorplan -site asap7sc7p5t -die_area {0 0 36 24} -core_area {2.16 2.16 33.84 21.6}
source $platform_dir/openRoad/make_tracks.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Reserve every third M7 track as the floorplan stage does
set m7 [$tech findLayer $reserved_layer]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {round($reserved_width * $dbu / 2)}]
set die [$block getDieArea]
for {set index 0} {$index < [llength $m7_tracks]} {incr index $reserved_period} {
  set track [lindex $m7_tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$track - $half_width}] [$die yMin] \
    [expr {$track + $half_width}] [$die yMax]
}

# Place the cells and the pins
global_placement -skip_io -density 0.5
place_block_pins
detailed_placement

# Put a supply strap and a signal wire on free M7 tracks
# They give the track checks shapes that they must accept.
set core [$block getCoreArea]
set strap_track [lindex $m7_tracks 1]
set wire_track [lindex $m7_tracks 2]
set half_wire [expr {[$m7 getWidth] / 2}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$strap_track - $half_wire}] [$core yMin] [expr {$strap_track + $half_wire}] \
  [$core yMax] STRIPE
set net [$block findNet scan_enable]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
$encoder addPoint $wire_track [expr {[$core yMin] + 2 * $dbu}]
$encoder addPoint $wire_track [expr {[$core yMin] + 12 * $dbu}]
$encoder end
puts "small database: VDD strap at x [expr {$strap_track / double($dbu)}] um, scan_enable wire at x\
  [expr {$wire_track / double($dbu)}] um on $reserved_layer"

write_db $out_db
puts "small database: wrote $out_db with [llength [$block getInsts]] instances"
