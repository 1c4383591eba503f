# Loupe-AWB clock tree check

foreach {name value} {BUILD build/flow TOP loupe_awb THREADS 4 FLOW_HOME /opt/orfs/flow SDC_FILE constraints/func.sdc} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/check_report.tcl

set db_path [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_cts.odb"}]
set spef_path [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc_path $::env(SDC_FILE)
set clock_names {clk axi_clk}
set balance_limit 30.0

# Read the design
foreach {kind path} [list database $db_path constraints $sdc_path parasitics $spef_path] {
  if {$path ne "" && ![file readable $path]} {
    result $kind 0 "$path cannot be read"
    finish
  }
}
puts "check: reading $db_path"
read_kit_liberty
read_db $db_path

# Read the constraints with propagated clocks
# A constraint that matches nothing only warns, so any warning from the reader fails the check. The reader's
# output is captured here rather than with with_output_to_variable, which would also swallow an error.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_code [catch {read_sdc $sdc_path} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_code} {
  puts "check: $sdc_error"
}
set sdc_clean [expr {!$sdc_code && ![regexp {\[(WARNING|ERROR) } $sdc_messages]}]

# Check that every clock is propagated
# Ideal clocks arrive at 0 everywhere, and the trees would then always look balanced.
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
set sdc_clean [expr {$sdc_clean && [llength $ideal] == 0 && [llength [all_clocks]] > 0}]
result constraints $sdc_clean \
  "$sdc_path, [llength [all_clocks]] clocks, [expr {[llength $ideal] ? "ideal: $ideal" : "all propagated"}]"
if {!$sdc_clean} {
  finish
}

# Estimate or read the parasitics
set_kit_rc
if {$spef_path ne ""} {
  puts "check: reading $spef_path"
  read_spef $spef_path
  set parasitics "parasitics from $spef_path"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
puts "check: late rise arrivals at SS with the derates of the constraints, $parasitics"

# Measure each tree
# Every edge-triggered register and SRAM clock pin of a clock is an endpoint of its tree. The timer also counts
# the SRAMs as registers, so they are split off and listed on their own.
set clocked {}
foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  set register_arrivals {}
  set macro_pins {}
  set unreached {}
  if {$clock ne ""} {
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      dict incr clocked $name
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached "$name has no arrival ($arrival)"
        continue
      }
      if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend macro_pins [list $name $arrival]
      } else {
        lappend register_arrivals $arrival
      }
    }
  }
  set count [llength $register_arrivals]
  if {$count > 0} {
    set sorted [lsort -real $register_arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / $count}]
    set tree_mean($clock_name) $mean
    set detail [format "%d registers, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $count $low $mean $high [expr {$high - $low}]]
  } else {
    set detail "no register on the clock"
  }
  result "$clock_name tree" [expr {$count > 0 && [llength $unreached] == 0}] $detail
  foreach message [lrange $unreached 0 9] {
    puts "      $message"
  }
  foreach entry $macro_pins {
    lassign $entry name arrival
    set offset [expr {$count > 0 ? [format "%+.1f ps from the register mean" [expr {$arrival - $mean}]] : ""}]
    puts [format "      SRAM %-40s %.1f ps %s" $name $arrival $offset]
  }
}

# Check that every register is on exactly one tree
set all_pins [all_registers -edge_triggered -clock_pins]
set stray {}
foreach pin $all_pins {
  set name [get_full_name $pin]
  if {![dict exists $clocked $name] || [dict get $clocked $name] != 1} {
    lappend stray "$name is on [expr {[dict exists $clocked $name] ? [dict get $clocked $name] : 0}] of the trees"
  }
}
result "clocked registers" [expr {[llength $stray] == 0 && [llength $all_pins] > 0}] \
  "[llength $all_pins] register and SRAM clock pins, [llength $stray] not on exactly one of $clock_names"
foreach message [lrange $stray 0 9] {
  puts "      $message"
}

# Compare the trees
# Paths between the clocks lose whatever the trees differ by, so their mean arrivals must lie within the limit.
if {[info exists tree_mean(clk)] && [info exists tree_mean(axi_clk)]} {
  set difference [expr {$tree_mean(axi_clk) - $tree_mean(clk)}]
  result "tree balance" [expr {abs($difference) <= $balance_limit}] \
    [format "axi_clk mean arrival %+.1f ps from clk (limit %.0f ps)" $difference $balance_limit]
} else {
  result "tree balance" 0 "a tree has no registers, so the trees cannot be compared"
}

finish
