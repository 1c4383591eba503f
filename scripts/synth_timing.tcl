# Synthesis timing at SS

set out_dir $::env(OUT_DIR)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out_dir/synth.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "loupe_awb"}]
set report_file $out_dir/synth_timing.txt

# Read the kit, with the SS views of the cells before the macros so that the session works in ps
puts "synth_timing: reading the kit"
suppress_message STA 1212
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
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

# Link the netlist and read the constraints
puts "synth_timing: reading $netlist and $sdc"
read_verilog $netlist
link_design $top
read_sdc $sdc

# Buffer as placement will
# Synthesis leaves reset, enable and table select nets with hundreds of loads, which placement buffers. Only this
# session's copy of the netlist is changed.
puts "synth_timing: buffering high-fanout nets"
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
repair_design -pre_placement

# Write the report beside the netlist
set report [open $report_file w]
proc emit {report line} {
  puts $line
  puts $report $line
}
proc in_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}
emit $report "Synthesis timing of $netlist at SS with [file tail $sdc]"
emit $report "Clocks and wires are ideal, and high-fanout nets are buffered by repair_design -pre_placement."
emit $report ""

# Summarize
emit $report [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
  [in_ps [sta::worst_slack_cmd max]] [in_ps [sta::total_negative_slack_cmd max]]]
emit $report [format "worst hold slack %.1f ps" [in_ps [sta::worst_slack_cmd min]]]
set all_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
proc unit_of {name} {
  set first [lindex [split $name "./"] 0]
  return [expr {[string match u_* $first] ? $first : "top"}]
}
proc register_of {pin} {
  set instance [$pin instance]
  if {$instance eq [sta::top_instance]} {
    return [get_full_name $pin]
  }
  return [regsub {_reg$} [get_full_name $instance] ""]
}
set failing 0
set by_unit [dict create]
foreach path_end $all_ends {
  set slack [in_ps [$path_end slack]]
  if {$slack < 0} {
    incr failing
  }
  set end [register_of [get_property $path_end endpoint]]
  set unit [unit_of $end]
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [list $slack [register_of [get_property $path_end startpoint]] $end]
  }
}
emit $report "setup endpoints with negative slack: $failing of [llength $all_ends]"
emit $report ""

# Give the worst path that ends in each unit
emit $report "worst setup path by endpoint unit"
emit $report [format "  %-16s %9s  %s" "unit" "slack ps" "startpoint -> endpoint"]
foreach unit [lsort [dict keys $by_unit]] {
  lassign [dict get $by_unit $unit] slack start end
  emit $report [format "  %-16s %9.1f  %s -> %s" $unit $slack $start $end]
}
emit $report ""

# List the worst endpoints
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 40}]
emit $report "worst $path_count setup endpoints"
emit $report [format "%9s  %s" "slack ps" "startpoint -> endpoint"]
foreach path_end [lrange $all_ends 0 [expr {$path_count - 1}]] {
  set start [register_of [get_property $path_end startpoint]]
  set end [register_of [get_property $path_end endpoint]]
  emit $report [format "%9.1f  %s -> %s" [in_ps [$path_end slack]] $start $end]
}
emit $report ""
close $report

# Detail the worst path of each clock
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
puts "synth_timing: report in $report_file"
