# Loupe-AWB output arcs of the timing views

# External loads of each output's delay tables in fF
# The axis starts at the port's own wire capacitance, which a timer adds to the external load, so that every point
# can be measured. The hand-off load of 10 fF falls between two points.
set ::arc_loads {0 2 4 8 16 32 64}

# Input transitions of the setup and hold tables in ps
# A single value taken at an ideal edge left the input arcs 9 ps optimistic for setup and 10 ps pessimistic for hold
# at SS behind a flop of the top level, so each input arc is a table over the transition at its pin.
set ::arc_slews {0 15 30 60 120}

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
proc input_constraints {slew} {
  set constraints {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports && [get_property $port direction] eq "input"} {
      lappend data_inputs $port
    }
  }
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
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
          dict set constraints [list $name [get_name $clock] $check $transition $slew] $value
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
  set constraints {}
  foreach slew $::arc_slews {
    set constraints [dict merge $constraints [input_constraints $slew]]
    puts "views: measured the inputs at $slew ps"
  }

  # Measure the capacitance of each input's net
  # The kit's cells give each input a capacitance range, and a timer takes the low end for the shortest paths. The
  # model's single figure, the high end, made the top level's driver 2 ps slow on hold paths at SS.
  set capacitances {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    sta::redirect_string_begin
    catch {report_net -digits 5 [$net getName]}
    set text [sta::redirect_string_end]
    if {[string first "\n $name input port" $text] < 0 ||
        ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      utl::error FLW 618 "Cannot read the capacitance of the net that $name drives."
    }
    dict set capacitances $name [list $low [expr {$high eq "" ? $low : $high}]]
  }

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
        foreach port [all_outputs] {
          dict set slews [list [get_full_name $port] $side $transition $load] \
            [get_property $port slew_${side}_$transition]
        }
      }
    }
    puts "views: measured the outputs at $load fF"
  }

  # Rewrite the input capacitances and arcs and the output tables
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
    } elseif {$pin ne "" && [dict exists $capacitances $pin] && ![dict exists $outputs $pin] && \
        [regexp {^(\s*)capacitance : } $line -> indent]} {
      lassign [dict get $capacitances $pin] low high
      set text [list [format "%scapacitance : %.5f;" $indent $high]]
      foreach transition {rise fall} {
        lappend text [format "%s${transition}_capacitance : %.5f;" $indent $high] \
          [format "%s${transition}_capacitance_range (%.5f, %.5f);" $indent $low $high]
      }
      lappend max_lines {*}$text
      lappend min_lines {*}$text
      dict unset capacitances $pin
      continue
    } elseif {[regexp {^        related_pin : "(.*)";$} $line -> related]} {
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> \
        indent transition]} {
      set line "${indent}${transition}_constraint(input_slew) \{"
      set constraint {}
      foreach slew $::arc_slews {
        set key [list $pin $related $type $transition $slew]
        if {![dict exists $constraints $key]} {
          utl::error FLW 616 "The model has a $type arc of $pin to $related that the block does not time at $slew ps."
        }
        lappend constraint [format %.5f [dict get $constraints $key]]
        dict unset constraints $key
      }
    } elseif {[info exists constraint] && [regexp {^(\s*)values\(} $line -> indent]} {
      set index "${indent}index_1(\"[join [lmap slew $::arc_slews {format %.5f $slew}] {, }]\");"
      lappend max_lines $index
      lappend min_lines $index
      set line "${indent}values(\"[join $constraint ,]\");"
      unset constraint
    } elseif {[regexp {^  lu_table_template\(} $line] && ![info exists template_written]} {
      set template [list "  lu_table_template(input_slew) \{" "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"[join [lmap slew $::arc_slews {format %.5f $slew}] {, }]\");" "  \}"]
      lappend max_lines {*}$template
      lappend min_lines {*}$template
      set template_written 1
    } elseif {[dict exists $outputs $pin] && [regexp {^        (cell|transition)_(rise|fall)\(\w+\) \{$} \
        [string map {rise_transition transition_rise fall_transition transition_fall} $line] -> kind table]} {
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
          if {$kind eq "transition"} {
            set value [dict get $slews [list $pin $side $table $load]]
          } else {
            set key [list $pin $related $side $table $load]
            if {![dict exists $measured $key]} {
              utl::error FLW 613 "No $side path from $related to $pin ($table) at $load fF."
            }
            set value [dict get $measured $key]
          }
          lappend values [format %.5f $value]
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
    incr expected [expr {4 * [llength [dict get $data clocks]]}]
  }
  if {$tables != $expected} {
    utl::error FLW 614 "Rewrote $tables output delay and transition tables, expected $expected."
  }
  if {[dict size $capacitances]} {
    utl::error FLW 619 "The model lacks the pins of [dict size $capacitances] inputs, such as\
      [lindex [dict keys $capacitances] 0]."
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
