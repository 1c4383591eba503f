# Loupe-AWB timing views

source [file dirname [info script]]/setup.tcl

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
set corner_suffix [dict get {slow ss fast ff} $corner]

# Read one corner only
# With both corners loaded, the fast view took the slow corner's clock-to-output delays, which would hide hold
# misses at the top level. Each corner is therefore written in a session of its own.
read_db $build_dir/final.odb
suppress_message STA 1212
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}

# Extract the routed wires once
set spef $views_dir/$top_name.spef
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Read the constraints without the input driving cell
# write_timing_model adds the driving cell's delay to every arc from an input, which would count the top level's
# own driver twice, so set_driving_cell is left out of the views.
set ::clock_tree_built 1
set view_sdc $views_dir/view_constraints.sdc
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength [split $text \n]] - 1} {
  utl::error FLW 601 "Expected one set_driving_cell line in $::env(SDC_FILE)."
}
set sink [open $view_sdc w]
puts $sink [join $kept \n]
close $sink
read_constraints $view_sdc

# Write the Liberty view and the resolved constraints
write_timing_model -library_name ${top_name}_$corner_suffix -cell_name $top_name $views_dir/${top_name}_$corner_suffix.lib
if {$corner eq "slow"} {
  write_sdc $views_dir/$top_name.sdc
}
report_worst_slack -max
report_worst_slack -min
puts "views: wrote ${top_name}_$corner_suffix.lib in $views_dir"
