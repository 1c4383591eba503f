# Loupe-AWB flow checks

# Check macro placement
# Every macro must be fixed, inside the core, on the manufacturing grid, in N or FN and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set errors 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is [$inst getPlacementStatus], not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr errors
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "check: macro $name is off the manufacturing grid"
      incr errors
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "check: macro $name has orientation [$inst getOrient]"
      incr errors
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "check: macros [$first getName] and [$second getName] overlap"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    utl::error FLW 201 "$errors macro placement errors."
  }
  puts "check: [llength $macros] macros fixed, inside the core, N or FN, no overlap"
}

# Check supply connections
# Every power and ground pin of every instance must be on a supply net of its own kind.
proc check_supplies {} {
  set block [ord::get_db_block]
  set errors 0
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$errors < 20} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr errors
      }
    }
  }
  if {$errors > 0} {
    utl::error FLW 202 "$errors supply pins are not connected."
  }
  puts "check: $pins supply pins connected"
}

# Check the power grid
# The checker stops on a floating shape. It returns 1 only when it has traced the whole net.
proc check_grid {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[check_power_grid -net [$net getName]] != 1} {
      utl::error FLW 204 "The power grid of [$net getName] was not checked."
    }
    puts "check: power grid of [$net getName] connected"
  }
}

# Check that the grid reaches every macro supply pin
# A via must land on each supply pin shape layer inside the macro for both nets.
proc check_macro_supplies {} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set pin_layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend pin_layers [[$geometry getTechLayer] getName]
        }
      }
      set vias 0
      foreach swire [[$iterm getNet] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
              || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
            continue
          }
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[[$via getBottomLayer] getName] in $pin_layers} {
            incr vias
          }
        }
      }
      if {$vias == 0} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    utl::error FLW 203 "$errors macro supply pins are not reached by the grid."
  }
  puts "check: every macro supply pin is reached by the grid"
}

# Check that every endpoint is constrained
# The timer also lists endpoints that only a set_max_delay times, such as the first reset synchronizer stage. Those
# have a timed path, so only an endpoint without any timed setup path fails.
proc check_constrained {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set problems {}
  set bounded 0
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set paths [expr {$pin eq "" ? {} : [find_timing_paths -to $pin -path_delay max]}]
      if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
        lappend problems "unconstrained endpoint $name"
      } else {
        incr bounded
      }
      continue
    }
    set listing 0
    if {[string trim $line] ne ""} {
      lappend problems [string trim $line]
    }
  }
  foreach problem $problems {
    puts "check: $problem"
  }
  if {[llength $problems] > 0} {
    utl::error FLW 205 "[llength $problems] problems in the constraints."
  }
  puts "check: every endpoint constrained ($bounded by a path delay alone)"
}

# Read the total overflow from the router's congestion table
# The router reports through the logger, so its messages are teed into a string.
proc route_overflow {messages} {
  set overflow ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    utl::error FLW 702 "No congestion table in the router's messages."
  }
  return $overflow
}
