# Loupe-AWB scan flop swap

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_kit_liberty
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  utl::error FLW 401 "Port scan_en or its net is missing."
}
set scan_enable [$scan_port getNet]

# Tie the scan inputs low
# The chains are stitched after global placement. Until then every SI pin sits on one tie-low net. The net is marked
# as a tie-off so that the global placer does not pull every flop towards it, and it is left alone by the resizer.
set tie_master [$db findMaster $tie_low_master]
set tie_cell [odb::dbInst_create $block $tie_master $scan_tie_cell]
set tie_net [odb::dbNet_create $block $scan_tie_net]
$tie_net setSigType TIEOFF
[$tie_cell findITerm L] connect $tie_net

# Swap every plain flop for its scan twin
# The masters differ in their pins, so each flop is rebuilt under its own name on the scan master.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match $plain_flop_pattern [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 402 "No scan twin $scan_name for $name."
  }
  set connections {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 403 "Flop $name has no net on $pin."
    }
    dict set connections $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
$tie_net setDoNotTouch 1
puts "scan: swapped $swapped flops, SE on [$scan_enable getName], SI on [$tie_net getName]"

# Connect the new cells to the supplies
global_connect
check_supplies

# Check that no plain flop is left
# The timer counts the SRAM macros as registers too, so they are skipped.
set plain 0
set scan 0
foreach register [all_registers -edge_triggered] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match $scan_flop_pattern $master_name]} {
    incr scan
  } else {
    puts "scan: [get_full_name $register] is a $master_name, not a scan flop"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 404 "$plain flops are not scan flops."
}
if {$scan != $swapped} {
  utl::error FLW 405 "Found $scan scan flops after swapping $swapped."
}
puts "scan: all $scan flops are scan flops"

# Report and save
set report [open $build_dir/reports/4_scan.rpt w]
puts $report "Scan flop swap of $top_name"
puts $report "flops swapped to scan flops: $swapped"
puts $report "flops that are not scan flops: $plain"
puts $report "scan enable net: [$scan_enable getName]"
puts $report "scan inputs tied low on: [$tie_net getName] ([llength [$tie_net getITerms]] pins)"
close $report

write_db $build_dir/4_scan.odb
puts "scan: wrote $build_dir/4_scan.odb"
