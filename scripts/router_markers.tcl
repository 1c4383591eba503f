# Loupe-AWB router checker over the whole die

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 4 FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/setup.tcl

set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set report $::env(REPORT)
set tile_size [expr {[info exists ::env(TILE_UM)] ? $::env(TILE_UM) : 30}]

# Read the routed database
puts "markers: reading $db"
read_db $db
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Run the checker tile by tile
# One box over the die passed 31 GB and was stopped. Each tile reaches 1 um into its neighbours, and a marker that
# two tiles both report is kept once.
file delete $report
set tile [expr {round($tile_size * $dbu)}]
set margin $dbu
set markers {}
set tiles 0
set start [clock seconds]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
    set box [list [expr {max($x - $margin, [$die xMin])}] [expr {max($y - $margin, [$die yMin])}] \
      [expr {min($x + $tile + $margin, [$die xMax])}] [expr {min($y + $tile + $margin, [$die yMax])}]]
    drt::check_drc -box $box -output_file $report.tile
    if {![file exists $report.tile]} {
      utl::error FLW 701 "The checker wrote no report for the tile at $x $y."
    }
    set handle [open $report.tile]
    set lines [split [read $handle] \n]
    close $handle
    for {set k 0} {$k < [llength $lines]} {incr k} {
      if {[string match "violation type:*" [lindex $lines $k]]} {
        dict set markers [join [lrange $lines $k $k+2] \n] 1
      }
    }
    incr tiles
  }
}
file delete $report.tile
set handle [open $report w]
puts $handle [join [dict keys $markers] \n]
close $handle
puts "markers: [dict size $markers] markers in $tiles tiles of $tile_size um in [expr {[clock seconds] - $start}] s,\
  report $report"
