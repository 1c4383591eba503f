# Loupe-AWB timing views

source [file dirname [info script]]/setup.tcl

set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views_dir $build_dir/views
file mkdir $views_dir
set corner_suffix [dict get {slow ss fast ff} $corner]
if {$mode ni {func shift extract} || ($mode ne "func" && $corner ne "slow")} {
  utl::error FLW 602 "No view is written for mode $mode at the $corner corner."
}

# Read one corner only
# With both corners loaded, the fast view took the slow corner's clock-to-output delays, which would hide hold
# misses at the top level. Each corner is therefore written in a session of its own.
read_db $build_dir/final.odb

# Extract the routed wires once
# The other sessions, which run side by side, read the one SPEF.
set spef $views_dir/$top_name.spef
if {$mode eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
suppress_message STA 1212
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_spef $spef

# Read the mode's constraints without the input driving cell and the output load
# write_timing_model adds the driving cell's delay to every arc from an input, which would count the top level's
# own driver twice, so set_driving_cell is left out of the views.
# With set_load in place it also counted the 10 fF twice in every output arc, about 20 ps at SS. The load is put back
# for the hand-off constraints only.
set ::clock_tree_built 1
set mode_sdc [file normalize [file dirname [info script]]/../constraints/$mode.sdc]
set view_sdc $views_dir/view_constraints_${mode}_$corner_suffix.sdc
set source [open $mode_sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}]
set load_lines [lsearch -all -inline -regexp $lines {^\s*set_load\s}]
if {[llength [lsearch -all -regexp $lines {^\s*set_driving_cell\s}]] != 1 || [llength $load_lines] != 1} {
  utl::error FLW 601 "Expected one set_driving_cell line and one set_load line in $mode_sdc."
}
set sink [open $view_sdc w]
puts $sink [join $kept \n]
close $sink
read_constraints $view_sdc

# Write the Liberty model of the functional mode
if {$mode eq "func"} {
  set model $views_dir/${top_name}_${corner_suffix}_model.lib
  write_timing_model -library_name ${top_name}_$corner_suffix -cell_name $top_name $model
}

# Write the resolved constraints with the output load
# The port budgets name the register whose clock arrival is nearest its tree's mean, which each session picks at its
# own corner. The constraints are written from the slow session only.
eval [lindex $load_lines 0]
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views_dir/${top_name}_$mode.sdc
  puts "views: wrote ${top_name}_$mode.sdc in $views_dir"
}
report_worst_slack -max
report_worst_slack -min

# Measure the output arcs for the max and min views
# write_timing_model gives each output one arc, from the longest path, which a top-level timer would also take for
# hold. Its file is kept as the template, and the output delay tables are measured again over a load axis of each
# port's own, once on the longest paths for the max view and once on the shortest for the min view.
if {$mode eq "func"} {
  source [file dirname [info script]]/liberty_arcs.tcl
  write_output_arcs $model $spef $views_dir/${top_name}_$corner_suffix.lib \
    $views_dir/${top_name}_${corner_suffix}_min.lib
}
