# Loupe-AWB detailed routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/7_grt.odb
set block [ord::get_db_block]

# Route on M2 to M7 along the global routes, with pin access on M1
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_supplies

# Count the router's markers
set markers 0
set file [open $build_dir/reports/8_route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
puts "route: $markers markers left by the router"

write_db $build_dir/8_route.odb
puts "route: wrote $build_dir/8_route.odb"
