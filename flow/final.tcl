# Loupe-AWB final database and netlist

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/9_repair.odb
set block [ord::get_db_block]

# Remove the reserved-track obstructions
# They kept the block's wires off every third M7 track. The tracks are the top level's, so the obstructions must not
# reach the abstract.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_layer} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "final: removed $removed $reserved_layer obstructions"
if {$removed == 0} {
  utl::error FLW 901 "No $reserved_layer obstructions to remove."
}

# Write the views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote final.odb, final.def and final.v in $build_dir"
