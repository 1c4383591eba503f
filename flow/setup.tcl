# Loupe-AWB flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD)
set top_name $::env(TOP)
file mkdir $build_dir/reports

# Threads
set_thread_count $::env(THREADS)

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x32 fakeram_256x64}
set macro_lefs [lmap name $macro_masters {string cat $platform_dir/lef/$name.lef}]

set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set fast_libs {}
foreach vt {LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The SRAMs have one view, which serves both corners
foreach name $macro_masters {
  lappend slow_libs $lib_dir/$name.lib
  lappend fast_libs $lib_dir/$name.lib
}

# Cells the tools must not pick
# Flops and clock gates stay LVT, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* *DFF*_SL SDF*_SL ICG*_SL}

# Floorplan
set target_utilization 0.53
set outline_aspect 1.5
set core_margin 2.16
set macro_halo 1.08
set grid_channel 6.48
set line_channel 8.64
set tap_distance 25

# Pins
set pin_side_layer M4
set pin_south_layer M5

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_period 3
set reserved_width 0.024

# Routed shift of the AXI tree
# Routed, the trees do not keep their estimated balance. In the build of commit 28f780d the AXI tree's mean arrival
# was 11.6 ps ahead of the core tree's by placement estimate after the tree stage and 55.9 ps behind it once routed
# and extracted, a shift of 67.5 ps. In the closure build of commit 31299df, with the clock nets split into groups,
# the tree stage set the AXI tree 64.7 ps ahead and extraction found it 14.3 ps ahead, a shift of 50.4 ps. The tree
# stage therefore makes the AXI tree lead by the later shift, the repairs before routing add it to axi_clk as source
# latency so that they see the routed balance, and the ECO stage trims the root delay on the extracted database.
set axi_routed_shift 50

# Hold margin of the repairs before routing
# In the closure build of commit 31299df, register paths lost up to 8 ps of hold from the global-route estimate to
# sign-off's extraction, which this margin covers.
set hold_margin 10
# Margins of the last electrical repair on global routes, in percent of the limit
# The extracted slew of the worst net in the closure build was 1.23 times the limit; its estimate was within it.
set routed_slew_margin 20
set routed_cap_margin 10

# Extra hold margin on input ports
# In the same build, paths from the scan inputs lost up to 26 ps of hold from the global-route estimate to sign-off's
# extraction and missed by up to 16.2 ps. They run from a pin on the die's edge over long wires, whose delay the
# estimate misses most. The hold repairs therefore lower the inputs' minimum delay by this much more, which gives
# port paths a margin of 30 ps in all.
set port_hold_extra 20
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Cells the flow adds
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set scan_tie_cell scan_tie_low
set scan_tie_net scan_tie_low_net
set plain_flop_pattern {DFFHQNx*_ASAP7_75t_L}
set scan_flop_pattern {SDFHx*_ASAP7_75t_L}

# Set the global router's layer adjustments
# M2 and M3 keep more room for pin access. With 0.25 on every layer, M2 was 37% used and the first detailed-routing
# pass left 4,890 end-of-line markers on M2, while M4 to M7 stayed below 20% used.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment $::signal_layers 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
}

# Read the kit
proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# The kit's Liberty has timing groups on a few output pins, which the reader warns about and skips.
proc read_kit_liberty {} {
  suppress_message STA 1212
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Read the slow and the fast corner
proc read_kit_corners {} {
  suppress_message STA 1212
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Read the constraints
# Every warning from the reader stops the run, since a constraint that matches nothing only warns. The reader's
# messages are teed from the logger, because capturing Tcl output would also swallow an error in the SDC. The
# SDC is read at the top level, since read inside a procedure it defined no clocks.
proc read_constraints {sdc} {
  set ::constraint_file $sdc
  utl::teeStringBegin
  set failed [catch {uplevel #0 {read_sdc $::constraint_file}} message]
  set messages [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 106 "Reading $sdc failed: $message"
  }
  if {[regexp {\[(WARNING|ERROR) } $messages]} {
    utl::error FLW 105 "The constraints in $sdc do not read cleanly."
  }
  if {![llength [all_clocks]]} {
    utl::error FLW 107 "The constraints in $sdc define no clock."
  }
}

# Set layer parasitics from the kit
# Signal wires are estimated on the mean of M2 to M6, and clock wires on M5, where the tree is routed.
proc set_kit_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
  set_wire_rc -clock -layer M5
}

# Place the pins on their edges
# Pixel input goes on the west edge and pixel output on the east edge on M4, everything else on the south edge on M5.
# Within its edge each pin goes where its cells are.
proc place_block_pins {} {
  set west {}
  set east {}
  set south {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    } elseif {[string match pix_in_* $name]} {
      lappend west $name
    } elseif {[string match pix_out_* $name]} {
      lappend east $name
    } elseif {[regexp {^(s_axi_|scan_)|^(clk|axi_clk|rst_n|axi_rst_n)$} $name]} {
      lappend south $name
    } else {
      utl::error FLW 104 "Port $name belongs to no edge."
    }
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  set_io_pin_constraint -pin_names $south -region bottom:*
  place_pins -hor_layers $::pin_side_layer -ver_layers $::pin_south_layer -corner_avoidance 4 -min_distance 2 \
    -min_distance_in_tracks
}

# Add the extra hold margin to the input ports that the mode budgets
# The constraints' own minimum input delays are 0, counted from each tree's register nearest its mean arrival, as
# the variables clk_arrival and axi_arrival of the constraint file give. Only the repairs before routing call this.
proc set_port_hold_margin {mode} {
  set minimum [expr {-$::port_hold_extra}]
  set core_inputs [get_ports -filter "direction == input" pix_*]
  if {$mode eq "shift"} {
    set core_inputs [concat $core_inputs [get_ports scan_in*]]
  }
  set_input_delay {*}$::clk_arrival -min $minimum $core_inputs
  set_input_delay {*}$::axi_arrival -min $minimum [get_ports -filter "direction == input" s_axi_*]
  puts "flow: input ports' minimum delay lowered to $minimum ps for hold repair in $mode mode"
}
