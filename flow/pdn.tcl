# Loupe-AWB power grid

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_kit_liberty
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Place the M7 straps on free tracks
# The straps run to the die's edges. Trimmed to the outermost M8 straps they ended flush with the via arrays there,
# which leaves a V7 cut no enclosure at the strap's end.
# A wider M7 strap would need 72 nm of spacing and block the reserved track beside it, so every strap is one 32 nm
# track wide. VDD takes the first free track after a reserved track and VSS the second. The offset gives the centre
# of the first strap from the core edge.
set m7_pitch $::env(PDN_M7_PITCH)
set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set period [expr {$reserved_period * $track_pitch}]
if {abs(round($m7_pitch * $dbu) % $period) != 0} {
  utl::error FLW 301 "The M7 strap pitch $m7_pitch um is not a multiple of [expr {$period / double($dbu)}] um."
}
set core [$block getCoreArea]
set first_free 0
for {set index 1} {$index < [llength $m7_tracks]} {incr index $reserved_period} {
  if {[lindex $m7_tracks $index] - [$m7 getWidth] / 2 > [$core xMin]} {
    set first_free [lindex $m7_tracks $index]
    break
  }
}
set m7_offset [expr {($first_free - [$core xMin]) / double($dbu)}]
puts [format "pdn: M7 straps from %.3f um, pitch %.3f um" [expr {$first_free / double($dbu)}] $m7_pitch]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset -extend_to_boundary \
  -starts_with POWER
# M8 and M9 carry the current across the block from the bumps, and at 0.4 ohm a square their straps set most of the
# drop. The straps are 1.8 um wide, just under the 1.805 um above which a via from M7 needs two cuts, and 1.0 um
# apart, the spacing that the kit asks of such wide wires.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch $::env(PDN_M8_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch $::env(PDN_M9_PITCH) -offset 1.0

# Connect the layers
# Default via arrays from M6 up break the cut spacing rules, so those connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAM supply pins
# The SRAM supply rails run on M4 across the macro, so the M5 straps that cross it drop onto them.
define_pdn_grid -name sram -macro -cells $macro_masters -orient {R0 MY} -halo [list $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

set failed_vias $build_dir/reports/3_pdn_failed_vias.rpt
file delete -force $failed_vias
pdngen -failed_via_report $failed_vias

# Check the M7 straps
# The grid generator drops a strap that would break spacing to a reserved track, so every strap is counted.
set expected [expr {int(([$core xMax] - $first_free) / round($m7_pitch * $dbu)) + 1}]
foreach net {VDD VSS} parity {1 2} {
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
        continue
      }
      set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set index [lsearch -exact $m7_tracks $center]
      if {$index < 0 || $index % $reserved_period != $parity || [$wire getDX] != [$m7 getWidth]} {
        utl::error FLW 302 "$net M7 strap at [expr {$center / double($dbu)}] um is not on its free track."
      }
      incr straps
    }
  }
  if {$straps != $expected} {
    utl::error FLW 303 "$net has $straps M7 straps, expected $expected."
  }
  puts "pdn: $net has $straps M7 straps on free tracks"
}

# Check every supply connection
check_supplies
check_macro_supplies
check_grid

# Report and save
set report [open $build_dir/reports/3_pdn.rpt w]
puts $report "Power grid of $top_name"
puts $report [format "M7 straps from %.3f um, pitch %.3f um" [expr {$first_free / double($dbu)}] $m7_pitch]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  puts $report "[$net getName]: $shapes shapes and vias"
}
if {[file exists $failed_vias]} {
  puts $report "vias the generator could not place: see [file tail $failed_vias]"
} else {
  puts $report "vias the generator could not place: none"
}
close $report

write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
