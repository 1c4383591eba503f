# Database with a late AXI clock tree

source [file dirname [info script]]/broken_copy.tcl

set buffer_count 10
set buffer_master BUFx4_ASAP7_75t_L
set master [[ord::get_db] findMaster $buffer_master]

# Move the loads of the axi_clk port net to a new net
set port [$block findBTerm axi_clk]
set root [$port getNet]
set loads [$root getITerms]
set tail [odb::dbNet_create $block axi_clk_delayed]
$tail setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tail
}

# Insert a chain of buffers between the port and its loads
# The buffers sit at the port, so placement-based parasitics see short wires between them.
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set x [$pin_box xMin]
set y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set previous $root
for {set index 0} {$index < $buffer_count} {incr index} {
  set buffer [odb::dbInst_create $block $master axi_clk_delay_$index]
  $buffer setLocation [expr {$x + $index * [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  if {$index == $buffer_count - 1} {
    set next $tail
  } else {
    set next [odb::dbNet_create $block axi_clk_delay_net_$index]
    $next setSigType CLOCK
  }
  [$buffer findITerm Y] connect $next
  set previous $next
}
global_connect
puts "bad: $buffer_count $buffer_master between axi_clk and its [llength $loads] loads"

write_copy clock_tree_bad
