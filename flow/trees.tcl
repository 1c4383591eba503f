# Loupe-AWB clock and reset tree edits

# Split a net's loads into groups with a buffer each
# The loads are cut along the longer side of their box into groups no wider than max_span um and of at most
# max_sinks pins. Each group gets a buffer at its centre, fed from the net. Returns the number of buffers added.
proc split_net_loads {net max_span max_sinks buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set groups [split_sinks $loads [expr {round($max_span * $dbu)}] $max_sinks]
  if {[llength $groups] < 2} {
    return 0
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set net_name [$net getName]
  foreach group $groups {
    set index [incr ::split_buffer_count]
    set pins [lmap load $group {
      set iterm [lindex $load 0]
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    if {"NULL" in $pins || "" in $pins} {
      utl::error FLW 654 "A load pin of $net_name is not in the timing graph."
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    insert_buffer -net [sta::find_net $net_name] -load_pins $pins \
      -buffer_cell $buffer_cell -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    set buffer NULL
    foreach iterm [[[lindex $group 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $buffer_cell} {
      utl::error FLW 651 "insert_buffer put no $buffer_cell before the loads of $net_name."
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    if {$clock} {
      [[$buffer findITerm Y] getNet] setSigType CLOCK
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  puts [format "trees: %s, %d loads over %.1f x %.1f um, split into %d groups" $net_name [llength $loads] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}] [llength $groups]]
  return [llength $groups]
}
set ::split_buffer_count 0

# Tell whether a cell is one of the tree builder's dummy loads, whose outputs are open
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Give spread register groups a buffer of their own
# The tree builder gives a net with few sinks one buffer, however far apart the sinks lie, and a gated branch whose
# registers are spread across the core then sees slow clock edges at its far end. Every clock net that drives only
# register and clock gate pins, besides the tree builder's dummy loads, is split.
proc split_spread_clock_nets {max_span max_sinks buffer_cell} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        incr registers
      } elseif {![dummy_load $inst]} {
        incr others
      }
    }
    if {$registers > 1 && !$others} {
      lappend leaves $net
    }
  }
  set added 0
  foreach net $leaves {
    incr added [split_net_loads $net $max_span $max_sinks $buffer_cell clock_split]
  }
  puts "trees: $added clock group buffers added on [llength $leaves] register nets"
}

# Bound the reset distribution
# Each synchronizer's output reaches every register of its domain through buffers and inverters. Every net of that
# tree that drives logic is split until none has loads wider than max_span um or more than max_sinks pins. Nets that
# drive only buffers and inverters form the trunk and are left to the electrical repair.
proc bound_reset_tree {max_span max_sinks buffer_cell} {
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= 8} {incr round} {
    set nets {}
    foreach inst [$block getInsts] {
      if {[string match *sync*stage2_q_reg [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    if {[llength $nets] != 2} {
      utl::error FLW 653 "Found [llength $nets] synchronizer outputs, expected 2."
    }
    set tree {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      lappend tree $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set split 0
    foreach net $tree {
      set trunk 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set trunk 0
        }
      }
      if {!$trunk} {
        incr split [split_net_loads $net $max_span $max_sinks $buffer_cell reset_split]
      }
    }
    incr added $split
    if {!$split} {
      break
    }
  }
  puts "trees: $added reset buffers added, [llength $tree] nets in the reset tree"
}

# Cut a sink list in two along its longer side until every part is small enough
proc split_sinks {sinks max_span max_sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $max_span && [llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_span $max_sinks] \
    [split_sinks [lrange $sorted $half end] $max_span $max_sinks]]
}

# Trim the AXI root delay
# The AXI tree's mean arrival at its registers, less the core tree's at the slow corner, is brought within the
# tolerance of the target. Delay cells at the AXI root are swapped between their LVT and SLVT twins, about 4 ps each,
# which changes no wire. Where buffers may change, a BUFx4 of about 24 ps is added at the root once no cell is left to
# swap back, or removed once every cell is SLVT. The caller estimates parasitics first, and estimate names the
# command that does it again after a buffer change.
proc trim_axi_root {target tolerance allow_buffers estimate} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set step 0} {1} {incr step} {
    set offset [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival clk slow]}]
    if {abs($offset - $target) <= $tolerance || $step == 64} {
      break
    }
    set lvt {}
    set slvt {}
    foreach inst [$block getInsts] {
      if {[string match axi_clk_delay_* [$inst getName]]} {
        if {[string match *_SL [[$inst getMaster] getName]]} {
          lappend slvt $inst
        } else {
          lappend lvt $inst
        }
      }
    }
    if {$offset > $target && [llength $lvt]} {
      set inst [lindex $lvt 0]
      $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
      set change "[$inst getName] to SLVT"
    } elseif {$offset < $target && [llength $slvt]} {
      set inst [lindex $slvt 0]
      $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
      set change "[$inst getName] to LVT"
    } elseif {$allow_buffers && $offset > $target && [llength $slvt]} {
      set name [[lindex $slvt end] getName]
      remove_buffers [get_cells $name]
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 652 "remove_buffers left $name in place."
      }
      {*}$estimate
      set change "$name removed"
    } elseif {$allow_buffers && $offset < $target} {
      set name axi_clk_delay_[llength $lvt]
      set root_net [[[$block findBTerm axi_clk] getNet] getName]
      insert_buffer -net [sta::find_net $root_net] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name $name -net_name $name
      {*}$estimate
      set change "a delay cell added"
    } else {
      break
    }
    puts [format "clock: AXI tree %+.1f ps from the core tree, %s" $offset $change]
  }
  puts [format "clock: AXI tree %+.1f ps from the core tree at its registers, target %+.1f ps" $offset $target]
  return $offset
}
