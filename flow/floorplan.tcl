# Loupe-AWB floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

# Read the kit and the netlist
read_kit_lefs
read_kit_liberty
read_verilog $::env(SYNTH_NETLIST)
link_design $top_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db_tech [[ord::get_db] getTech]

# Measure the netlist
# Every plain flop is swapped for its scan twin before placement, so the outline is sized for the scan flop's area.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match $plain_flop_pattern [$master getName]]} {
    regsub {^DFFHQN} [$master getName] SDFH scan_name
    set scan_master [[ord::get_db] findMaster $scan_name]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}
if {[llength $macros] != 6} {
  utl::error FLW 101 "Expected six SRAM macros, found [llength $macros]."
}
puts [format "floorplan: %d cells, %.1f um2 of cells, %.1f um2 more after the scan swap, %.1f um2 in %d macros" \
  $cell_count $cell_area $scan_area $macro_area [llength $macros]]

# Size the outline
# The core's north edge, where the macros sit flush, must lie on both the 0.27 um row grid and the 48 nm M4 track grid
# that the macro pins follow, which the bottom margin provides in steps of one row. The top margin then takes up the
# rest of the 3:2 die, so the core can be sized to the target in steps of one row.
set needed_core [expr {($cell_area + $scan_area + $macro_area) / $target_utilization}]
set row 0.27
set site 0.054
set best ""
for {set rows 100} {$rows < 1000} {incr rows} {
  set height [expr {$rows * $row}]
  set low [expr {$core_margin + $row * ((8 - $rows % 8) % 8)}]
  set high [expr {(($needed_core / $height) + 2 * $core_margin) / $outline_aspect - $low - $height}]
  if {$high >= $core_margin && ($best eq "" || $high < $top)} {
    set best $rows
    set core_height $height
    set bottom $low
    set top $high
  }
}
if {$best eq ""} {
  utl::error FLW 105 "No outline fits $needed_core um2 of core."
}
set die_height [expr {ceil(($bottom + $core_height + $top) / 0.004) * 0.004}]
set die_width [expr {$outline_aspect * $die_height}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site + 1e-6) * $site}]
set core_lx $core_margin
set core_ly $bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set start_utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at %.3f %.3f" \
  $die_width $die_height $core_width $core_height $core_lx $core_ly]
puts [format "floorplan: starting utilization %.2f%% (%.2f%% before the scan swap)" \
  [expr {100 * $start_utilization}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Make tracks and set routing layers
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros
# Grid SRAMs sit above the tile interpolator, line SRAMs above the vertical smoother. The SRAM pins are on the
# west edge, so N faces them west and FN east. Each pair faces one channel, and pinless sides abut.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 102 "Pattern $pattern matches [llength $found] macros."
  }
  return [lindex $found 0]
}

proc place_sram {inst x orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set y [expr {$::core_uy - double([$master getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s (%s) at %.3f %.3f %s" [$inst getName] [$master getName] $x $y $orientation]
  return [expr {$x + double([$master getWidth]) / $dbu}]
}

set grid_ram0 [find_macro *u_tile*u_grid_ram0*u_mem]
set grid_ram1 [find_macro *u_tile*u_grid_ram1*u_mem]
set line_rams {}
foreach index {0 1 2 3} {
  lappend line_rams [find_macro *u_smooth_v*u_line_ram${index}*u_mem]
}

set grid_width [expr {2 * [[$grid_ram0 getMaster] getWidth] / double($dbu) + $grid_channel}]
set line_width [expr {4 * [[[lindex $line_rams 0] getMaster] getWidth] / double($dbu) + 2 * $line_channel}]
set grid_center [expr {$core_lx + 0.20 * $core_width}]
set line_center [expr {$core_lx + 0.56 * $core_width}]

set x [expr {round(($grid_center - $grid_width / 2) / 0.054) * 0.054}]
set x [place_sram $grid_ram0 $x MY]
set x [place_sram $grid_ram1 [expr {$x + $grid_channel}] R0]

set x [expr {round(($line_center - $line_width / 2) / 0.054) * 0.054}]
set x [place_sram [lindex $line_rams 0] $x MY]
set x [place_sram [lindex $line_rams 1] [expr {$x + $line_channel}] R0]
set x [place_sram [lindex $line_rams 2] $x MY]
set x [place_sram [lindex $line_rams 3] [expr {$x + $line_channel}] R0]
check_macros

# Keep cells off the macro edges
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# Reserve room for hold buffers in the channels
# The placer would fill the channels with logic. A soft blockage keeps global placement out of them and still lets
# the legalizer put the buffers of later repairs there, such as the hold buffers on the SRAM inputs.
set channel_count 0
foreach left $macros {
  if {[$left getOrient] ne "MY"} {
    continue
  }
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    set gap [expr {([$right_box xMin] - [$left_box xMax]) / double($dbu)}]
    if {[$right getOrient] ne "R0" || $gap <= 0 || $gap > 20} {
      continue
    }
    create_blockage -soft -region [list \
      [expr {[$left_box xMax] / double($dbu) + $macro_halo}] [expr {[$left_box yMin] / double($dbu)}] \
      [expr {[$right_box xMin] / double($dbu) - $macro_halo}] [expr {[$left_box yMax] / double($dbu)}]]
    incr channel_count
    puts [format "floorplan: channel of %.2f um between %s and %s" $gap [$left getName] [$right getName]]
  }
}
if {$channel_count != 3} {
  utl::error FLW 103 "Expected three SRAM channels, found $channel_count."
}

# Insert taps and end caps
# End caps on every row end, including the short rows beside the macros, keep every cell within the tap distance.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Reserve every third M7 track
# The reserved tracks are the first M7 track of the die and every third one after it. Each gets an obstruction over
# the full height. It is 24 nm wide, narrower than a wire, because the grid generator drops a strap that stands at
# exactly minimum spacing from an obstruction. It still covers the track's centre line, and M7 wires must lie on
# their tracks, so no signal, clock or supply wire can use the track.
set m7 [$db_tech findLayer $reserved_layer]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {round($reserved_width * $dbu / 2)}]
set die_box [$block getDieArea]
set reserved_count 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index $reserved_period} {
  set track [lindex $m7_tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$track - $half_width}] [$die_box yMin] \
    [expr {$track + $half_width}] [$die_box yMax]
  incr reserved_count
}
puts "floorplan: [llength $m7_tracks] M7 tracks, $reserved_count reserved"

# Place the pins
# The placement stage places them again once the cells have positions.
place_block_pins

# Report and save
report_design_area
with_output_to_variable area_report {report_design_area}
set report [open $build_dir/reports/2_floorplan.rpt w]
puts $report "Floorplan of $top_name"
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %d, cell area %.1f um2, scan swap %.1f um2, macro area %.1f um2" \
  $cell_count $cell_area $scan_area $macro_area]
puts $report [format "starting utilization %.1f%%" [expr {100 * $start_utilization}]]
foreach inst $macros {
  puts $report [format "%-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] \
    [$inst getOrient]]
}
puts $report "M7 tracks [llength $m7_tracks], reserved $reserved_count"
puts $report $area_report
close $report

write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
