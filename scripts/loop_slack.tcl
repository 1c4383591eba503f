# Horizontal loop slack

# Stop on any missing input with a verdict line
proc fail {message} {
  puts "LOOP FAIL: $message"
  exit 1
}

# Take the inputs from the environment
if {![info exists ::env(DB)]} {
  fail "set DB to a placed or routed .odb, or to a netlist (.v)"
}
set db_file $::env(DB)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "loupe_awb"}]
foreach file [list $db_file $sdc_file $spef_file] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the SS views, cells before macros so that the session works in ps
puts "loop_slack: reading SS liberty"
suppress_message STA 1212
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Read the design
puts "loop_slack: reading $db_file"
if {[file extension $db_file] eq ".odb"} {
  read_db $db_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $db_file
  link_design $top
}
if {[ord::get_db_block] eq "NULL"} {
  fail "$db_file holds no design"
}

# Read the functional constraints
# The tree counts as built once the clock pin drives only buffers and inverters.
proc clock_tree_built {} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"]
  foreach pin $loads {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return 0
    }
  }
  return [expr {[llength $loads] > 0}]
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
} else {
  set ::clock_tree_built [clock_tree_built]
}
puts "loop_slack: reading $sdc_file, clock_tree_built $::clock_tree_built"
read_sdc $sdc_file
if {[llength [get_clocks -quiet clk]] != 1} {
  fail "$sdc_file defines no clock clk"
}

# Apply the sign-off OCV again, so that the figure never depends on what the SDC holds
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Find the loop registers
set registers {}
foreach cell [all_registers -cells] {
  if {[string match {u_smooth_h[./]h_weight_q*} [get_full_name $cell]]} {
    lappend registers $cell
  }
}
if {![llength $registers]} {
  fail "no register matches u_smooth_h.h_weight_q* in $db_file"
}
puts "loop_slack: [llength $registers] loop registers"

# Annotate the wires
if {$spef_file ne ""} {
  puts "loop_slack: reading $spef_file"
  read_spef $spef_file
  set wires "extracted ($spef_file)"
} elseif {[file extension $db_file] eq ".odb"} {
  foreach cell $registers {
    if {![[sta::sta_to_db_inst $cell] isPlaced]} {
      fail "[get_full_name $cell] is not placed in $db_file"
    }
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "ideal (netlist)"
}

# Time every path from a loop register to a loop register
# A path end lives only until the next search, so each one is read at once. A multicycle exception shows only in
# the capture edge, so the edges are read from the path report.
proc cycle_of {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {([-0-9.]+)\s+clock clk \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4} {
    fail "cannot read the clock edges of a loop path"
  }
  return [expr {[lindex $edges 3] - [lindex $edges 1]}]
}
set period [get_property [get_clocks clk] period]

# List the drivers that the SPEF leaves without parasitics
set unannotated {}
if {$spef_file ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
}

set worst_slack ""
set ends 0
foreach cell $registers {
  set path_end [lindex [find_timing_paths -from $registers -to $cell -path_delay max] 0]
  if {$path_end eq ""} {
    fail "no timed path from the loop registers ends at [get_full_name $cell]"
  }
  if {![$path_end is_check] || [$path_end is_path_delay]} {
    fail "the path into [get_full_name $cell] is not a plain setup check"
  }
  if {[get_name [$path_end target_clk]] ne "clk"} {
    fail "[get_full_name $cell] is not captured by clk"
  }
  if {abs([cycle_of $path_end] - $period) > 0.5} {
    fail "the path into [get_full_name $cell] is not timed in one clk period"
  }
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $unannotated $pin]} {
      fail "$pin on a loop path has no parasitics in $spef_file"
    }
  }
  incr ends
  set slack [$path_end slack]
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_from [get_property $path_end startpoint]
    set worst_to [get_property $path_end endpoint]
  }
}

# Report
report_checks -from $worst_from -to $worst_to -path_delay max -fields {slew cap fanout} -digits 1
set slack_ns [expr {$worst_slack * 1e9}]
puts [format "loop_slack: %d loop paths timed at SS with 5%% OCV, wires %s" $ends $wires]
puts [format "loop_slack: worst setup slack %.3f ns from %s to %s" $slack_ns \
  [get_full_name $worst_from] [get_full_name $worst_to]]
if {$slack_ns < 0} {
  puts [format "LOOP FAIL: worst setup slack %.3f ns" $slack_ns]
  exit 1
}
puts [format "LOOP PASS: worst setup slack %.3f ns" $slack_ns]
