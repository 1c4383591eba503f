# Loupe-AWB scan chain reorder after the clock trees

source [file dirname [info script]]/stitch.tcl

# Follow a scan input back through buffers to the flop or port that drives it
proc scan_link_source {net} {
  for {set step 0} {$step < 50} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::scan_flop_pattern $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list none "[$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "a loop of buffers at [$net getName]"]
}

# Count the links that share a clock leaf or change clock, and their length in um
proc scan_link_counts {chains axi_flops} {
  set shared 0
  set crossing 0
  set length 0
  foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
        incr shared
      }
      if {[dict exists $axi_flops [$from getName]] != [dict exists $axi_flops [$to getName]]} {
        incr crossing
      }
      lassign [$from getLocation] from_x from_y
      lassign [$to getLocation] to_x to_y
      incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
  }
  set microns [expr {round($length / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
  return [list $shared $crossing $microns]
}

proc restitch_scan_chains {chain_count chain_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size 1024

  # Collect the scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  set axi_flops [clock_flops [[$block findBTerm axi_clk] getNet]]

  # Trace the chains as stitched
  # Port buffers sit behind each scan input, and repair may have buffered a link, so every scan input is followed
  # back through buffers to the flop or port that drives it.
  array set next {}
  array set in_net {}
  array set head {}
  foreach inst $flops {
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} {
      utl::error FLW 561 "Scan flop [$inst getName] has SI open."
    }
    lassign [scan_link_source $si_net] kind source
    if {$kind eq "flop" && [info exists next($source)]} {
      utl::error FLW 568 "[$source getName] feeds both [$next($source) getName] and [$inst getName]."
    } elseif {$kind eq "flop"} {
      set next($source) $inst
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> index] && ![info exists head($index)]} {
      set head($index) $inst
      set in_net($index) $si_net
    } else {
      utl::error FLW 562 "SI of [$inst getName] comes from $source."
    }
  }
  set old_chains {}
  set chained 0
  for {set index 0} {$index < $chain_count} {incr index} {
    if {![info exists head($index)]} {
      utl::error FLW 563 "scan_in\[$index\] feeds no scan flop."
    }
    set chain [list $head($index)]
    while {[info exists next([lindex $chain end])] && [llength $chain] <= $total} {
      lappend chain $next([lindex $chain end])
    }
    incr chained [llength $chain]
    lappend old_chains $chain
  }
  if {$chained != $total} {
    utl::error FLW 564 "The stitched chains hold $chained of $total scan flops."
  }

  # Find each chain's output gate and check that it follows the chain's last flop
  set gates {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set gate [$block findInst scan_out_gate_$index]
    if {$gate eq "NULL"} {
      utl::error FLW 565 "The output gate scan_out_gate_$index is missing."
    }
    lassign [scan_link_source [[$gate findITerm A] getNet]] kind source
    if {$kind ne "flop" || $source ne [lindex $old_chains $index end]} {
      utl::error FLW 566 "scan_out_gate_$index does not follow the last flop of chain $index."
    }
    lappend gates $gate
  }

  # Find the synchronizers' first stages
  # Their D pins sit behind the port buffers of the reset inputs.
  set first_stages {}
  foreach port {rst_n axi_rst_n} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] && ![$iterm isOutputSignal]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match $::scan_flop_pattern $master] && [[$iterm getMTerm] getName] eq "D"} {
          dict set first_stages [$inst getName] 1
        }
      }
    }
  }
  if {[dict size $first_stages] != 2} {
    utl::error FLW 567 "Found [dict size $first_stages] synchronizer first stages, expected 2."
  }

  # Group the flops by clock leaf
  # A leaf is the net on the flops' clock pins. The flops of one leaf follow each other, so that most links see no
  # skew. The AXI leaves again come first, so that at most one link changes clock.
  set leaf_flops {}
  set leaf_x {}
  set leaf_y {}
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend leaf_flops $leaf $inst
    dict incr leaf_x $leaf $x
    dict incr leaf_y $leaf $y
  }

  # Order the leaves by domain and by their centre along a Hilbert curve
  set leaves {}
  dict for {leaf members} $leaf_flops {
    set count [llength $members]
    set x [expr {[dict get $leaf_x $leaf] / $count}]
    set y [expr {[dict get $leaf_y $leaf] / $count}]
    set grid_x [expr {min($size - 1, int(double($x - [$die xMin]) / [$die dx] * $size))}]
    set grid_y [expr {min($size - 1, int(double($y - [$die yMin]) / [$die dy] * $size))}]
    set domain [expr {[dict exists $axi_flops [[lindex $members 0] getName]] ? 0 : 1}]
    lappend leaves [list $domain [hilbert_index $size $grid_x $grid_y] [$leaf getId] $leaf]
  }
  foreach field {2 1 0} {
    set leaves [lsort -integer -index $field $leaves]
  }

  # Walk each leaf from the flop nearest to the last one taken
  set order {}
  set last_x [$die xMin]
  set last_y [$die yMin]
  foreach item $leaves {
    set group [dict get $leaf_flops [lindex $item 3]]
    while {[llength $group]} {
      set best 0
      set best_distance {}
      for {set position 0} {$position < [llength $group]} {incr position} {
        lassign [[lindex $group $position] getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set inst [lindex $group $best]
      set group [lreplace $group $best $best]
      lappend order $inst
      lassign [$inst getLocation] last_x last_y
    }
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

  # Connect each chain from its scan input net to its output gate
  # Each chain keeps its scan input net and output gate. The gate moves to the new last flop and is legalized later.
  set released {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set net $in_net($index)
    foreach inst [lindex $chains $index] {
      set si [$inst findITerm SI]
      set old_net [$si getNet]
      if {$old_net ne $net} {
        $si disconnect
        $si connect $net
        dict set released $old_net 1
      }
      set net [[$inst findITerm QN] getNet]
    }
    set gate [lindex $gates $index]
    set gate_input [$gate findITerm A]
    set old_net [$gate_input getNet]
    if {$old_net ne $net} {
      $gate_input disconnect
      $gate_input connect $net
      dict set released $old_net 1
    }
    $gate setLocation {*}[[lindex $chains $index end] getLocation]
    $gate setPlacementStatus PLACED
  }

  # Remove the link buffers that no longer drive anything
  set removed 0
  set nets [dict keys $released]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend nets $input_net
    }
  }

  # Report the links
  lassign [scan_link_counts $old_chains $axi_flops] shared_before crossing_before length_before
  lassign [scan_link_counts $chains $axi_flops] shared_after crossing_after length_after
  set links [expr {$total - $chain_count}]
  set lengths [lmap chain $chains {llength $chain}]
  set summary [format "%d of %d links share a clock leaf, against %d before. %d change clock (%d before).\
    The links span %d um (%d um before)." $shared_after $links $shared_before $crossing_after $crossing_before \
    $length_after $length_before]

  # Write the chains
  set file [open $chain_file w]
  puts $file "# Scan chains of $::top_name, written by flow/restitch.tcl: index, flop count, flops from scan_in to scan_out"
  puts $file "# $summary"
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    puts $file "$index [llength $chain] [join [lmap inst $chain {$inst getName}]]"
  }
  close $file
  puts "restitch: $summary"
  puts "restitch: $total scan flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], [llength $leaves] clock leaves, $removed link buffers removed"
  puts "restitch: wrote $chain_file"
}
