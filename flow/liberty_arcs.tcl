# Loupe-AWB output arcs of the timing views

# External loads of each output's delay tables in fF
# The axis starts at the port's own wire capacitance, which a timer adds to the external load, so that every point
# can be measured. The hand-off load of 10 fF falls between two points.
set ::arc_loads {0 4 8 16 32 64}

# Return the arrivals at the outputs for one side and transition
# Each output gets the arrival of its worst path from each launching clock, measured from that clock's edge at its
# own port, as a dict of port and clock.
proc output_arrivals {side transition} {
  set arrivals {}
  set paths [find_timing_paths -${transition}_to [all_outputs] -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach path $paths {
    set clock [get_property $path startpoint_clock]
    if {$clock in {"" NULL}} {
      continue
    }
    set port [get_full_name [get_property $path endpoint]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set key [list $port [get_name $clock]]
    if {![dict exists $arrivals $key] || ($side eq "max" ? $arrival > [dict get $arrivals $key] : \
        $arrival < [dict get $arrivals $key])} {
      dict set arrivals $key $arrival
    }
  }
  return $arrivals
}

# Return the setup and hold of the inputs as a dict of port, clock, check and transition
# Setup is the capturing clock's period less the latest arrival that the port may have, the worst path's arrival
# plus its slack, and hold is the earliest, the arrival less the hold slack. A port that set_max_delay
# -ignore_clock_latency alone bounds counts from the capturing clock's edge, without its latency. write_timing_model
# adds that latency to the arc, which made the reset and scan input arcs hundreds of picoseconds too loose.
proc input_constraints {} {
  set constraints {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] ne "input"} {
      continue
    }
    foreach transition {rise fall} {
      foreach {side check} {max setup_rising min hold_rising} {
        foreach path [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1] {
          set clock [get_property $path endpoint_clock]
          if {$clock in {"" NULL} || [get_property [get_property $path endpoint] is_port]} {
            continue
          }
          set launch [get_property $path startpoint_clock]
          if {$launch ni {"" NULL} && [get_name $launch] ne [get_name $clock]} {
            utl::error FLW 615 "Input $name is launched by [get_name $launch] and captured by [get_name $clock]."
          }
          set arrival [get_property [lindex [get_property $path points] 0] arrival]
          set slack [get_property $path slack]
          set value [expr {$side eq "max" ? [get_property $clock period] - $arrival - $slack : $arrival - $slack}]
          dict set constraints [list $name [get_name $clock] $check $transition] $value
        }
      }
    }
  }
  return $constraints
}

# Return the output pins of a Liberty model with their capacitance and clocked arcs
proc model_outputs {lines} {
  set outputs {}
  set pin ""
  set direction ""
  foreach line $lines {
    if {[regexp {^    (pin|bus)\("(.*)"\) \{$} $line -> group pin]} {
      if {$group eq "bus"} {
        set pin ""
      }
      set direction ""
    } elseif {$pin ne "" && [regexp {^      direction : (\w+);$} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^      capacitance : ([-0-9.eE]+);$} $line -> capacitance]} {
      dict set outputs $pin capacitance $capacitance
      dict set outputs $pin clocks {}
    } elseif {$direction eq "output" && [regexp {^        related_pin : "(.*)";$} $line -> related]} {
    } elseif {$direction eq "output" && [regexp {^        timing_type : (\w+);$} $line -> type]} {
      if {$type ne "rising_edge"} {
        utl::error FLW 611 "Output $pin has a $type arc in the model; only clocked arcs are measured."
      }
      dict lappend outputs $pin clocks $related
    }
  }
  return $outputs
}

# Write the max and min views from a model
proc write_output_arcs {model spef max_file min_file} {
  set handle [open $model]
  set lines [split [read $handle] \n]
  close $handle
  set outputs [model_outputs $lines]
  if {![dict size $outputs]} {
    utl::error FLW 612 "No output pin found in $model."
  }

  # Measure the inputs without derates and uncertainty
  # The views carry neither, since the top level applies its own to the block's arcs and to the clocks at its ports.
  unset_timing_derate
  foreach from [all_clocks] {
    set_clock_uncertainty -setup 0 $from
    set_clock_uncertainty -hold 0 $from
    foreach to [all_clocks] {
      set_clock_uncertainty -from $from -to $to -setup 0
      set_clock_uncertainty -from $from -to $to -hold 0
    }
  }
  set constraints [input_constraints]
  puts "views: measured [dict size $constraints] input constraints"

  # Measure every output at each load
  # The SPEF is read again after each load change, because the delay calculation kept the reduced wire of the first
  # load otherwise.
  foreach load $::arc_loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach side {max min} {
      foreach transition {rise fall} {
        dict for {key arrival} [output_arrivals $side $transition] {
          dict set measured [list {*}$key $side $transition $load] $arrival
        }
      }
    }
    puts "views: measured the outputs at $load fF"
  }

  # Rewrite the delay tables of the clocked output arcs
  set max_lines {}
  set min_lines {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set tables 0
  foreach line $lines {
    if {[regexp {^    (pin|bus)\("(.*)"\) \{$} $line -> group pin]} {
      if {$group eq "bus"} {
        set pin ""
      }
    } elseif {[regexp {^        related_pin : "(.*)";$} $line -> related]} {
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> \
        transition]} {
      set key [list $pin $related $type $transition]
      if {![dict exists $constraints $key]} {
        utl::error FLW 616 "The model has a $type arc of $pin to $related that the block does not time."
      }
      set constraint [format %.5f [dict get $constraints $key]]
      dict unset constraints $key
    } elseif {[info exists constraint] && [regexp {^(\s*)values\(} $line -> indent]} {
      set line "${indent}values(\"$constraint\");"
      unset constraint
    } elseif {[dict exists $outputs $pin] && [regexp {^        cell_(rise|fall)\(\w+\) \{$} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
      set capacitance [dict get $outputs $pin capacitance]
      set axis [lmap load $::arc_loads {format %.5f [expr {$capacitance + $load}]}]
      set line "${indent}index_1(\"[join $axis {, }]\");"
      lappend max_lines $line
      lappend min_lines $line
      continue
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      foreach side {max min} {
        set values {}
        foreach load $::arc_loads {
          set key [list $pin $related $side $table $load]
          if {![dict exists $measured $key]} {
            utl::error FLW 613 "No $side path from $related to $pin ($table) at $load fF."
          }
          lappend values [format %.5f [dict get $measured $key]]
        }
        lappend ${side}_lines "${indent}values(\"[join $values ,]\");"
      }
      incr tables
      set table ""
      continue
    }
    lappend max_lines $line
    lappend min_lines [regsub {^library \((.*)\) \{$} $line "library (\\1_min) \{"]
  }
  set expected 0
  dict for {pin data} $outputs {
    incr expected [expr {2 * [llength [dict get $data clocks]]}]
  }
  if {$tables != $expected} {
    utl::error FLW 614 "Rewrote $tables output delay tables, expected $expected."
  }
  if {[dict size $constraints]} {
    utl::error FLW 617 "The model lacks [dict size $constraints] input arcs that the block times, such as\
      [lindex [dict keys $constraints] 0]."
  }

  # Write both views
  foreach {file side} [list $max_file max $min_file min] {
    set handle [open $file w]
    puts -nonewline $handle [join [set ${side}_lines] \n]
    close $handle
    puts "views: wrote [file tail $file] with $tables measured output tables"
  }
}
