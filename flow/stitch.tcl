# Loupe-AWB scan chain stitching

# Map a point to its position along a Hilbert curve
proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Find the flops that a clock net reaches through clock gates and buffers
# The tree builder leaves dummy loads whose outputs are open, so a cell without an output net ends the walk.
proc clock_flops {root} {
  set flops {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        if {[string match $::scan_flop_pattern $master]} {
          dict set flops [$inst getName] 1
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $flops
}

proc stitch_scan_chains {chain_count chain_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size 1024

  # Collect the scan flops with their place on the curve
  # The flops of the AXI clock go first, so that at most one chain changes clock. Tcl sorts are stable.
  set axi_flops [clock_flops [[$block findBTerm axi_clk] getNet]]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set grid_x [expr {min($size - 1, int(double($x - [$die xMin]) / [$die dx] * $size))}]
    set grid_y [expr {min($size - 1, int(double($y - [$die yMin]) / [$die dy] * $size))}]
    set domain [expr {[dict exists $axi_flops [$inst getName]] ? 0 : 1}]
    lappend keyed [list $domain [hilbert_index $size $grid_x $grid_y] $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set total [llength $order]
  if {$total < $chain_count} {
    utl::error FLW 551 "Only $total scan flops for $chain_count chains."
  }

  # Find the synchronizers' first stages
  # Their D pins sit on the reset ports' nets, and no chain may end on one.
  set first_stages {}
  foreach port {rst_n axi_rst_n} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        dict set first_stages [[$iterm getInst] getName] 1
      }
    }
  }
  if {[dict size $first_stages] != 2} {
    utl::error FLW 552 "Found [dict size $first_stages] synchronizer first stages, expected 2."
  }

  # Cut the order into chains balanced to one flop
  set base [expr {$total / $chain_count}]
  set longer [expr {$total % $chain_count}]
  set chains {}
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$base + ($index < $longer)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    if {[dict exists $first_stages [[lindex $chain end] getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend chains $chain
  }

  # Connect each chain from its scan input to its scan output
  # The flop has only QN, so each SI takes the inverted data of the flop before it.
  set tie_net [$block findNet $::scan_tie_net]
  $tie_net setDoNotTouch 0
  set scan_enable [[$block findBTerm scan_en] getNet]
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set unused_nets {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 553 "Port scan_in\[$index\] or scan_out\[$index\] is missing."
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_port connect $net
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 554 "Scan flop [$inst getName] has no net on QN."
      }
    }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      lappend unused_nets $old_net
    }

    # Gate the scan output with scan_en
    # Most chains end on a data flop without a reset, so in functional mode the output is held low instead.
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    $out_port connect $out_net
  }

  # Remove the tie cells that held the scan outputs and the scan inputs
  lappend unused_nets $tie_net
  foreach net [lsort -unique $unused_nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 && $net eq $tie_net} {
      utl::error FLW 555 "Net [$net getName] still has $loads scan inputs after stitching."
    } elseif {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      if {![string match TIE* [[$inst getMaster] getName]]} {
        utl::error FLW 556 "Net [$net getName] is driven by [$inst getName], not a tie cell."
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }

  # Write the chains
  set file [open $chain_file w]
  puts $file "# Scan chains of $::top_name, written by flow/stitch.tcl: index, flop count, flops from scan_in to scan_out"
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    lappend lengths [llength $chain]
    puts $file "$index [llength $chain] [join [lmap inst $chain {$inst getName}]]"
  }
  close $file
  puts "stitch: $total scan flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], [dict size $axi_flops] on axi_clk first"
}
