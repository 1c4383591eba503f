# Loupe-AWB Liberty view check

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 2 FLOW_HOME /opt/orfs/flow VIEW_CORNER slow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/setup.tcl

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
set suffix [dict get {slow ss fast ff} $corner]
set liberty(max) [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "$views_dir/${top_name}_$suffix.lib"}]
set liberty(min) [expr {[info exists ::env(LIBERTY_MIN)] ? $::env(LIBERTY_MIN) : \
  "$views_dir/${top_name}_${suffix}_min.lib"}]
set load 10.0
set input_slew 25.0
set tolerance 2.0
set failures 0
set compared 0

proc finish {} {
  if {$::failures} {
    puts "LIBERTY FAIL $::failures of [expr {$::compared + $::failures}] comparisons differ by more than\
      $::tolerance ps or could not be made"
    exit 1
  }
  puts "LIBERTY PASS all $::compared comparisons within $::tolerance ps"
  exit 0
}

proc miss {message} {
  puts "liberty: MISS  $message"
  incr ::failures
}

# Read the pins of a view
# Returns a dict of pin name to direction, capacitance and arcs. Each arc is keyed by related pin, timing type and
# table name, and holds the table's index and values.
proc read_view {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set depth 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(pin|bus)\("(.*)"\)\s*\{$} $line -> group pin]} {
      if {$group eq "bus"} {
        set pin ""
      } else {
        dict set pins $pin arcs {}
      }
    } elseif {$pin eq ""} {
    } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$table eq "" && [regexp {^\s*capacitance : ([-0-9.eE]+);$} $line -> capacitance]} {
      dict set pins $pin capacitance $capacitance
    } elseif {[regexp {^\s*timing\(\)\s*\{$} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "(.*)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{$} $line -> table template]} {
      set index {}
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\);$} $line -> text]} {
      if {$type eq ""} {
        error "$file line $number: table $table of pin $pin outside a timing group with a type"
      }
      dict set pins $pin arcs [list $related $type $table] [list $index [split [string map {" " ""} $text] ,]]
      set table ""
    }
  }
  if {![dict size $pins]} {
    error "$file holds no pin"
  }
  return $pins
}

# Return a table's value at an index value, by linear interpolation as a timer does
proc table_value {table x} {
  lassign $table index values
  if {![llength $index]} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index $i+1] < $x} {incr i} {}
  lassign [lrange $index $i $i+1] x1 x2
  lassign [lrange $values $i $i+1] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}]
}

# Read both views
foreach side {max min} {
  puts "liberty: reading the $side view $liberty($side)"
  if {[catch {set view($side) [read_view $liberty($side)]} message]} {
    miss "$side view: $message"
    finish
  }
}

# Read the block at the corner with the view constraints
# The load goes on before the constraints, whose port budgets run the first timing update. A load set after that
# update was not taken up by the delay calculation with the SPEF read, so every output figure would have been stale.
puts "liberty: reading $build_dir/final.odb at the $corner corner"
read_db $build_dir/final.odb
suppress_message STA 1212
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_spef $views_dir/$top_name.spef
set_load $load [all_outputs]
set ::clock_tree_built 1
read_constraints $views_dir/view_constraints_func_$suffix.sdc

# Drive the data inputs with a transition between two points of the views' input tables
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports && [get_property $port direction] eq "input"} {
    lappend data_inputs $port
  }
}
set_input_transition $input_slew $data_inputs

# Take out the uncertainty and the derates
# The views carry neither, because the top level applies its own to the clocks at the block's ports and to the
# block's arcs.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty -from $from -to $to -setup 0
    set_clock_uncertainty -from $from -to $to -hold 0
  }
}
unset_timing_derate

# Check that every port of the block has a pin in both views
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {![dict exists $view($side) $name]} {
      miss "$name: no pin in the $side view"
    } elseif {$direction ni {power ground} && [dict get $view($side) $name direction] ne $direction} {
      miss "$name: $side view direction [dict get $view($side) $name direction], block\
        [get_property $port direction]"
    }
  }
}
foreach side {max min} {
  if {[dict size $view($side)] != [llength [get_ports *]]} {
    miss "$side view has [dict size $view($side)] pins, the block [llength [get_ports *]] ports"
  }
}

# Compare one figure of the block with one arc of a view
proc compare {port what block side arc table x} {
  if {![dict exists $::view($side) $port]} {
    return
  }
  set key [list {*}$arc $table]
  if {![dict exists $::view($side) $port arcs $key]} {
    miss "$port $what: no $side view arc [join $key /]"
    return
  }
  set model [table_value [dict get $::view($side) $port arcs $key] $x]
  set line [format "%-18s %-22s %9.2f %9.2f %8.2f  %s" $port $what $block $model [expr {$model - $block}] $side]
  if {abs($model - $block) > $::tolerance} {
    miss $line
  } else {
    incr ::compared
    puts "liberty: ok    $line"
  }
}

# Check that a view holds no arc of a pin that the block does not time
proc expect_no_arc {port reason} {
  foreach side {max min} {
    foreach key [dict keys [dict get $::view($side) $port arcs]] {
      miss "$port: $side view has arc [join $key /], but $reason"
    }
  }
}

# Compare the inputs
# Setup is one period less the latest arrival that the port may have, that is the worst path's arrival plus its
# slack. Hold is the earliest arrival, the arrival less the hold slack. Both count from the edge of the port's own
# clock at its port, which must also capture the path, and are read from the views at the input transition.
puts [format "liberty:       %-18s %-22s %9s %9s %8s  %s" port check block view difference view]
set input_count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] in {power ground}} {
    continue
  }
  incr input_count
  set timed 0
  foreach transition {rise fall} {
    foreach {side type} {max setup_rising min hold_rising} {
      set paths [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1]
      foreach path $paths {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$capture in {"" NULL}} {
          continue
        }

        # Count a port without input delay, bounded by set_max_delay alone, from the capturing clock's edge
        if {$launch in {"" NULL}} {
          set launch $capture
        }
        set timed 1
        if {[get_property [get_property $path endpoint] is_port]} {
          miss "$name: $side path through the block to [get_full_name [get_property $path endpoint]]"
          continue
        }
        if {[get_name $launch] ne [get_name $capture]} {
          miss "$name: $side path from [get_name $launch] captured by [get_name $capture]"
          continue
        }
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        if {$side eq "max"} {
          set block [expr {[get_property $launch period] - $arrival - $slack}]
        } else {
          set block [expr {$arrival - $slack}]
        }
        foreach view_side {max min} {
          compare $name "$type $transition" $block $view_side [list [get_name $launch] $type] \
            ${transition}_constraint $::input_slew
        }
      }
    }
  }
  if {!$timed} {
    expect_no_arc $name "the block times no path from it"
  }
}

# Compare the outputs
# The longest path is compared with the max view and the shortest with the min view, at the load plus the pin's
# capacitance, which holds the block's wire on the port and which a timer adds to the load.
set output_count 0
foreach {side kind} {max longest min shortest} {
  foreach transition {rise fall} {
    set arrivals($side,$transition) {}
    set paths [find_timing_paths -${transition}_to [all_outputs] -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach path $paths {
      set clock [get_property $path startpoint_clock]
      if {$clock in {"" NULL}} {
        continue
      }
      set name [get_full_name [get_property $path endpoint]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set key [list $name [get_name $clock]]
      if {![dict exists $arrivals($side,$transition) $key] || ($side eq "max" ? \
          $arrival > [dict get $arrivals($side,$transition) $key] : \
          $arrival < [dict get $arrivals($side,$transition) $key])} {
        dict set arrivals($side,$transition) $key $arrival
      }
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  incr output_count
  set timed 0
  foreach {side kind} {max longest min shortest} {
    foreach transition {rise fall} {
      dict for {key arrival} $arrivals($side,$transition) {
        lassign $key output clock
        if {$output ne $name} {
          continue
        }
        set timed 1
        if {![dict exists $view($side) $name capacitance]} {
          miss "$name: no capacitance in the $side view"
          continue
        }
        set capacitance [dict get $view($side) $name capacitance]
        compare $name "$kind $transition" $arrival $side [list $clock rising_edge] cell_$transition \
          [expr {$load + $capacitance}]
      }
    }
  }
  if {!$timed} {
    expect_no_arc $name "the block times no path to it"
  }
}
puts "liberty: $input_count inputs besides the clocks and $output_count outputs checked"

finish
