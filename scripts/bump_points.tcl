# Loupe-AWB bump feed points for the static drop

# Prints the [power] sources lines for the sign-off configuration. Each rail gets a bump every 50 um in both
# directions, VDD from 12.5 um inside the core's corner and VSS half a pitch further in both directions. Each bump
# becomes a point on the centre line of the rail's nearest M9 strap.
source [file dirname [info script]]/../flow/setup.tcl

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/3_pdn.odb"}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 50.0

# Collect the M9 strap centre lines of each rail
foreach net {VDD VSS} {
  set centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend centers [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {![llength $centers]} {
    puts "bumps: no M9 straps on $net"
    exit 1
  }
  set start [expr {$net eq "VDD" ? $pitch / 4 : 3 * $pitch / 4}]
  set points {}
  for {set y [expr {[$core yMin] / double($dbu) + $start}]} {$y < [$core yMax] / double($dbu)} \
      {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] / double($dbu) + $start}]} {$x < [$core xMax] / double($dbu)} \
        {set x [expr {$x + $pitch}]} {
      set best [lindex $centers 0]
      foreach center $centers {
        if {abs($center - $x) < abs($best - $x)} {
          set best $center
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
