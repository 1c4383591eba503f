# Loupe-AWB Liberty view check

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 2 FLOW_HOME /opt/orfs/flow VIEW_CORNER slow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/setup.tcl

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : \
  "$views_dir/${top_name}_[dict get {slow ss fast ff} $corner].lib"}]
set load 10.0
set tolerance 2.0
set input_ports {pix_in_valid pix_in_r[0] pix_in_sof pix_out_ready s_axi_awvalid s_axi_wdata[0] s_axi_bready}
set output_ports {pix_in_ready pix_out_valid pix_out_r[0] s_axi_awready s_axi_rdata[0] s_axi_bvalid}
set failures 0

proc finish {} {
  if {$::failures} {
    puts "LIBERTY FAIL $::failures comparisons differ by more than $::tolerance ps or could not be made"
    exit 1
  }
  puts "LIBERTY PASS every comparison within $::tolerance ps"
  exit 0
}

proc miss {message} {
  puts "liberty: MISS  $message"
  incr ::failures
}

# Read the Liberty view as text
puts "liberty: reading $liberty"
if {[catch {set source [open $liberty]} message]} {
  miss $message
  finish
}
set liberty_text [read $source]
close $source

# Return the group that opens at an index, up to its closing brace
proc group_at {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $start $index]
        }
      }
    }
  }
  return ""
}

# Return the value of one table of a timing group, at the given load for a delay table
# NLDM tables are read by linear interpolation between the two nearest indices, as a timer does.
proc table_value {timing table load} {
  if {![regexp "$table\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $timing -> body]} {
    return ""
  }
  if {![regexp {values\("([^"]*)"\)} $body -> values]} {
    return ""
  }
  set values [split [string map {" " ""} $values] ,]
  if {![regexp {index_1\("([^"]*)"\)} $body -> indices]} {
    return [lindex $values 0]
  }
  set indices [split [string map {" " ""} $indices] ,]
  set last [expr {[llength $indices] - 2}]
  for {set index 0} {$index < $last && [lindex $indices $index+1] < $load} {incr index} {}
  lassign [lrange $indices $index $index+1] x1 x2
  lassign [lrange $values $index $index+1] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# Find the timing group of a pin by its related pin and type
# A timer adds the pin's own capacitance, which holds the block's wire on the port, to the load of an output arc.
proc model_value {port related type table} {
  set start [string first "pin(\"$port\")" $::liberty_text]
  if {$start < 0} {
    return ""
  }
  set pin [group_at $::liberty_text $start]
  if {![regexp {capacitance : ([0-9.]+);} $pin -> capacitance]} {
    return ""
  }
  set from 0
  while {[set next [string first "timing()" $pin $from]] >= 0} {
    set timing [group_at $pin $next]
    set from [expr {$next + [string length $timing]}]
    if {[regexp "related_pin : \"$related\";" $timing] && [regexp "timing_type : $type;" $timing]} {
      return [table_value $timing $table [expr {$::load + $capacitance}]]
    }
  }
  return ""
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
read_constraints $views_dir/view_constraints_func.sdc

# Check that every port of the block has a pin in the view
set ports_without_pin {}
foreach port [get_ports *] {
  if {[string first "pin(\"[get_full_name $port]\")" $liberty_text] < 0} {
    lappend ports_without_pin [get_full_name $port]
  }
}
if {[llength $ports_without_pin]} {
  miss "no pin in the view for [llength $ports_without_pin] of [llength [get_ports *]] ports:\
    [lrange $ports_without_pin 0 9]"
} else {
  puts "liberty: ok    all [llength [get_ports *]] ports of the block have a pin in the view"
}

# Return the port arrival and the slack of the worst path of one transition
# Each search frees the paths of the one before, so the figures are taken at once.
proc worst_path {direction port transition side} {
  set paths [find_timing_paths -${transition}_$direction [get_ports $port] -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set point [lindex $points [expr {$direction eq "from" ? 0 : "end"}]]
  set clock [get_property $path [expr {$direction eq "from" ? "endpoint_clock" : "startpoint_clock"}]]
  set clock_name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
  return [list [get_property $point arrival] [get_property $path slack] $clock_name]
}

proc related_clock {port} {
  return [expr {[string match s_axi_* $port] ? "axi_clk" : "clk"}]
}

# Measure the port budgets and delays of the block
# Setup: the latest arrival at the port, from the capturing clock's edge at its own port, is the path's arrival at
# the port plus its slack, and the model's setup is one period less that. Hold: the earliest arrival is the arrival
# less the hold slack, which the model's hold gives directly. Outputs: the latest and the earliest arrival at the port
# into the load, from the launching clock's edge at its own port.
proc block_figures {} {
  set figures {}
  foreach port $::input_ports {
    set period [get_property [get_clocks [related_clock $port]] period]
    foreach transition {rise fall} {
      foreach {side type} {max setup_rising min hold_rising} {
        set path [worst_path from $port $transition $side]
        lassign $path arrival slack clock
        if {$path eq "" || $clock ne [related_clock $port]} {
          dict set figures [list $port $type $transition] ""
          continue
        }
        set budget [expr {$arrival + ($side eq "max" ? 1 : -1) * $slack}]
        dict set figures [list $port $type $transition] [expr {$side eq "max" ? $period - $budget : $budget}]
      }
    }
  }
  foreach port $::output_ports {
    foreach transition {rise fall} {
      foreach {side type} {max longest min shortest} {
        set path [worst_path to $port $transition $side]
        lassign $path arrival slack clock
        dict set figures [list $port $type $transition] \
          [expr {$path eq "" || $clock ne [related_clock $port] ? "" : $arrival}]
      }
    }
  }
  return $figures
}

# Take out the clock uncertainty
# The model carries none, because the top level applies its own uncertainty to the clocks at the block's ports.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
puts "liberty: measuring the block with its on-chip variation derates"
set derated [block_figures]

# Take out the derates
# write_timing_model leaves out set_timing_derate, so the views carry none, and the top level derates the block's
# arcs with its own. The block is compared without them. The difference is kept to show what the derates are worth.
unset_timing_derate
puts "liberty: measuring the block without derates"
set figures [block_figures]

# Compare the model with the block
# The view has one arc from the clock to each output, its longest path, and a timer takes it for the shortest path
# as well. That arc is therefore also compared with the block's shortest path, which is what hold at the top sees.
puts [format "liberty:       %-15s %-16s %9s %9s %10s %9s" port check block model difference derates]
dict for {key block} $figures {
  lassign $key port type transition
  switch -- $type {
    setup_rising - hold_rising {
      set model [model_value $port [related_clock $port] $type ${transition}_constraint]
    }
    longest - shortest {
      set model [model_value $port [related_clock $port] rising_edge cell_$transition]
    }
  }
  if {$model eq "" || $block eq ""} {
    miss "$port $type $transition: no [expr {$model eq "" ? "model arc" : "block path from [related_clock $port]"}]"
    continue
  }
  set with_derates [dict get $derated $key]
  if {$with_derates ne ""} {
    set with_derates [format %.2f [expr {$with_derates - $block}]]
  }
  set line [format "%-15s %-16s %9.2f %9.2f %10.2f %9s" $port "$type $transition" $block $model \
    [expr {$model - $block}] $with_derates]
  if {abs($model - $block) > $tolerance} {
    miss $line
  } else {
    puts "liberty: ok    $line"
  }
}

finish
