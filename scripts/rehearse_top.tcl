# Loupe-AWB top-level timing rehearsal

set view $::env(REHEARSAL_VIEW)
set corner $::env(REHEARSAL_CORNER)
set views_dir $::env(REHEARSAL_VIEWS)
set out_dir $::env(REHEARSAL_OUT)
set session ${corner}_$view
set block loupe_awb
set instances {u_cam0 u_cam1}

proc fail {message} {
  puts "rehearsal: $::session FAIL $message"
  exit 1
}

proc require_file {file} {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}

# Take the kit's library lists from the flow settings
# sta takes its thread count on the command line, so the flow's call to set it is left empty here.
foreach {name value} {TOP loupe_awb THREADS 1 FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set ::env(BUILD) $out_dir
if {![llength [info commands set_thread_count]]} {
  proc set_thread_count {count} {}
}
source [file dirname [info script]]/../flow/setup.tcl
if {$corner ni {ss ff} || $view ni {liberty flat}} {
  fail "unknown corner $corner or view $view"
}

# Read the kit at the corner
set kit_libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
puts "rehearsal: $session reading [llength $kit_libs] kit libraries"
suppress_msg 1212
foreach lib $kit_libs {
  require_file $lib
  read_liberty $lib
}

# Read the block as its Liberty views or as its netlist
set top_netlist $out_dir/rehearse_top.v
require_file $top_netlist
if {$view eq "liberty"} {
  set max_view $views_dir/${block}_$corner.lib
  set min_view $views_dir/${block}_${corner}_min.lib
  require_file $max_view
  require_file $min_view
  puts "rehearsal: $session reading $max_view for max and $min_view for min"
  read_liberty -max $max_view
  read_liberty -min $min_view
} else {
  set block_netlist $views_dir/$block.v
  require_file $block_netlist
  puts "rehearsal: $session reading $block_netlist"
  read_verilog $block_netlist
}
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design rehearse_top]
set link_messages [sta::redirect_string_end]
if {!$linked} {
  puts $link_messages
  fail "rehearse_top does not link"
}

# Check that every instance is linked
# The netlist keeps the physical-only cells, such as the tap cells, which have no Liberty cell and no pins. The
# linker makes each of them a black box. Any other warning, or a black box with a connected pin, fails.
set black_boxes {}
foreach line [split [string trim $link_messages] \n] {
  if {[regexp {^Warning 198: .* module (\S+) not found\. Creating black box for \S+\.$} $line -> master]} {
    lappend black_boxes $master
  } else {
    fail "linker message: $line"
  }
}
set leaves 0
set unlinked {}
set physical {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    if {[llength [get_pins -quiet -of_objects $cell]]} {
      lappend unlinked [get_full_name $cell]
    } else {
      dict incr physical [get_property $cell ref_name]
    }
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances with connected pins have no Liberty cell, for example [lrange $unlinked 0 4]"
}
if {[lsort [dict keys $physical]] ne [lsort -unique $black_boxes]} {
  fail "the black boxes [lsort -unique $black_boxes] are not exactly the unconnected cells [dict keys $physical]"
}
dict for {master count} $physical {
  puts "rehearsal: $session $count unconnected instances of $master have no Liberty cell"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "no instance $instance"
  }
  set hierarchical [get_property $cell is_hierarchical]
  set liberty_cell [get_property $cell liberty_cell]
  if {$view eq "liberty" && ($hierarchical || $liberty_cell in {"" NULL} || [get_name $liberty_cell] ne $block)} {
    fail "$instance is not an instance of the Liberty cell $block"
  }
  if {$view eq "flat" && !$hierarchical} {
    fail "$instance is not an instance of the netlist module $block"
  }
}
puts "rehearsal: $session linked $leaves leaf instances"

# Annotate both block instances with the block's parasitics
# read_spef -path leaves out the block's wire on each net that crosses the boundary, the clock ports' nets too.
# The boundary nets are therefore read again whole, after the blocks. Read before them, they were counted twice.
if {$view eq "flat"} {
  set spef $views_dir/$block.spef
  require_file $spef
  foreach instance $instances {
    puts "rehearsal: $session reading $spef onto $instance"
    if {![read_spef -path $instance $spef]} {
      fail "read_spef of $spef onto $instance failed"
    }
  }
  set boundary_spef $out_dir/boundary.spef
  require_file $boundary_spef
  puts "rehearsal: $session reading $boundary_spef"
  if {![read_spef $boundary_spef]} {
    fail "read_spef of $boundary_spef failed"
  }
}

# Constrain the top
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Check the parasitic annotation
# Inside the blocks every driver with a load must be annotated, and every load of a partly annotated net. The SRAMs
# have unused read bits, whose drivers have no net in the SPEF. Only the top flops' clock pins and the top ports may
# be left out, because the top level's own wires are ideal.
proc has_loads {driver} {
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  return [expr {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1}]
}

if {$view eq "flat"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set driver ""
  set inside_drivers {}
  set inside_loads {}
  set counts {}
  foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
      if {[regexp {^u_cam\d/} $driver] && $section eq "unannotated" && [has_loads $driver]} {
        lappend inside_drivers $driver
      }
    } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partially unannotated"} {
      if {[regexp {^u_cam\d/} $load]} {
        lappend inside_loads "$driver to $load"
      }
    } elseif {$line ne ""} {
      fail "unparsed line of the annotation report: $line"
    }
  }
  if {[dict size $counts] != 2} {
    fail "the annotation report has no count of unannotated or partially unannotated drivers"
  }
  if {[llength $inside_drivers] || [llength $inside_loads]} {
    fail "[llength $inside_drivers] drivers and [llength $inside_loads] loads inside the blocks are not annotated,\
      for example [lrange [concat $inside_drivers $inside_loads] 0 3]"
  }
  puts "rehearsal: $session every driver with a load inside the blocks is annotated, of\
    [dict get $counts unannotated] unannotated drivers and [dict get $counts {partially unannotated}] partly\
    annotated nets"
}

# Read the boundary registers
set register_list $out_dir/registers.csv
require_file $register_list
set source [open $register_list]
set header [gets $source]
set registers {}
while {[gets $source line] >= 0} {
  if {[llength [split $line ,]] != 5} {
    fail "unparsed line of $register_list: $line"
  }
  lappend registers [split $line ,]
}
close $source
if {$header ne "register,instance,pin,direction,clock" || ![llength $registers]} {
  fail "$register_list lists no registers"
}

# Return the slack and the far pin of the worst path that starts or ends at a register
# A search may return one path for each clock, so the worst is taken.
proc worst_path {register direction side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_pins $register/CLK] -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [get_pins $register/D] -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    return {none none}
  }
  set path [lindex $paths 0]
  set far [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
  return [list [format %.3f [get_property $path slack]] [get_full_name $far]]
}

# Time the boundary registers
# Each register's worst path is checked against the slack at its data pin, which covers every path through it. The
# pin's slack was seen to lie up to a few picoseconds above the worst path that report_checks gives, so the check is
# one-sided and the path's figure is kept.
puts "rehearsal: $session timing [llength $registers] boundary registers, [expr {int([elapsed_run_time])}] s of CPU"
set table $out_dir/$session.csv
set sink [open $table w]
puts $sink "register,setup,setup_far_pin,hold,hold_far_pin"
set timed 0
set done 0
set largest_gap 0.0
foreach entry $registers {
  lassign $entry register instance pin direction clock
  set data_pin [get_pins -quiet $register/[expr {$direction eq "input" ? "QN" : "D"}]]
  if {$data_pin eq ""} {
    fail "no register $register in the top"
  }
  set row [list $register]
  foreach {side property} {max slack_max min slack_min} {
    lassign [worst_path $register $direction $side] slack far
    set pin_slack [get_property $data_pin $property]
    if {($slack eq "none") != ($pin_slack eq "INF") || ($slack ne "none" && $slack > $pin_slack + 0.01)} {
      fail "$register $side: worst path slack $slack against pin slack $pin_slack"
    }
    if {$slack ne "none" && $pin_slack - $slack > $largest_gap} {
      set largest_gap [expr {$pin_slack - $slack}]
    }
    lappend row $slack $far
  }
  if {[lindex $row 1] ne "none" || [lindex $row 3] ne "none"} {
    incr timed
  }
  puts $sink [join $row ,]
  if {[incr done] % 100 == 0} {
    puts "rehearsal: $session $done registers timed, [expr {int([elapsed_run_time])}] s of CPU"
  }
}
puts $sink "# end [llength $registers] registers"
close $sink

# Report the worst paths
report_checks -path_delay max -format full_clock -fields {slew cap} -digits 2
report_checks -path_delay min -format full_clock -fields {slew cap} -digits 2
set took [expr {int([elapsed_run_time])}]
puts [format "rehearsal: %s worst paths lie up to %.2f ps below their pins' slack" $session $largest_gap]
puts "rehearsal: $session wrote $table, $timed of [llength $registers] registers timed, $took s of CPU"
exit 0
