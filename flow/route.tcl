# Loupe-AWB detailed routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/7_grt.odb
set block [ord::get_db_block]

# Route on M2 to M7 along the global routes, with pin access on M1
# The first full run reached 4 markers after six iterations and cleared them in a seventh of 29 minutes, so
# twelve iterations bound the run at about four hours.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -droute_end_iter 12 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "route: $markers markers left by the router"
write_db $build_dir/8_1_droute.odb

# Fill the rows
# Rows of each threshold voltage need their own filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies

write_db $build_dir/8_route.odb
puts "route: wrote $build_dir/8_route.odb"
