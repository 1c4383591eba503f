# Loupe-AWB rehearsal comparison of views and netlist

if {[llength $argv] != 5} {
  puts "usage: tclsh scripts/rehearse_top_compare.tcl CORNER REGISTERS LIBERTY_TABLE FLAT_TABLE RESULTS"
  puts "REHEARSAL FAIL wrong arguments"
  exit 1
}
lassign $argv corner register_list liberty_table flat_table results
set tolerance 2.0
set shown 20

proc fail {message} {
  puts "REHEARSAL FAIL $::corner $message"
  exit 1
}

# Read one table into a dict by its first column
proc read_table {file header columns ends} {
  if {[catch {open $file} source]} {
    fail "missing table $file"
  }
  if {[gets $source] ne $header} {
    fail "unexpected header in $file"
  }
  set rows {}
  set ended 0
  while {[gets $source line] >= 0} {
    if {[regexp {^# end (\d+) registers$} $line -> count]} {
      set ended 1
      continue
    }
    set fields [split $line ,]
    if {$ended || [llength $fields] != $columns || [dict exists $rows [lindex $fields 0]]} {
      fail "unparsed line of $file: $line"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $source
  if {$ends && (!$ended || $count != [dict size $rows])} {
    fail "$file is incomplete"
  }
  return $rows
}

set registers [read_table $register_list register,instance,pin,direction,clock 5 0]
set timing_header register,setup,setup_far_pin,hold,hold_far_pin
set liberty [read_table $liberty_table $timing_header 5 1]
set flat [read_table $flat_table $timing_header 5 1]
foreach {name table} [list liberty $liberty flat $flat] {
  if {[lsort [dict keys $table]] ne [lsort [dict keys $registers]]} {
    fail "the $name run does not list exactly the registers of the test top"
  }
}

proc check_slack {value file} {
  if {$value ne "none" && ![string is double -strict $value]} {
    fail "unparsed slack $value in $file"
  }
}

# Compare each register
# A register with a path in one run only is a miss. One with no path in either run is listed.
set sink [open $results a]
set misses {}
set both 0
set differing 0
set compared 0
set neither {}
set groups {}
set group_sizes {}
dict for {register entry} $registers {
  lassign $entry instance pin direction clock
  lassign [dict get $liberty $register] setup_liberty - hold_liberty -
  lassign [dict get $flat $register] setup_flat - hold_flat -
  foreach value [list $setup_liberty $hold_liberty] {check_slack $value $liberty_table}
  foreach value [list $setup_flat $hold_flat] {check_slack $value $flat_table}
  set group "[expr {[string match pix_* $pin] ? "pixel" : "AXI"}] [expr {$direction eq "input" ? "inputs" : "outputs"}]"
  dict incr group_sizes $group
  set verdict ok
  set row [list $corner $register $instance $pin $direction $clock]
  set any_path 0
  foreach check {setup hold} a [list $setup_liberty $hold_liberty] b [list $setup_flat $hold_flat] {
    if {$a eq "none" && $b eq "none"} {
      lappend row none none none
      continue
    }
    set any_path 1
    if {$a ne "none" && $b ne "none"} {
      incr compared
    }
    if {$a eq "none" || $b eq "none"} {
      lappend row $a $b none
      set verdict miss
      lappend misses "$register $check path only in the [expr {$a eq "none" ? "flat" : "Liberty"}] run"
      continue
    }
    set difference [expr {$a - $b}]
    lappend row $a $b [format %.3f $difference]
    if {abs($difference) > $tolerance} {
      set verdict miss
      lappend misses [format "%s %s slack %.2f with the views, %.2f flat, difference %+.2f ps" \
        $register $check $a $b $difference]
    }
    foreach {key value} [list "$check worst liberty" $a "$check worst flat" $b] {
      if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} {
        dict set groups $group $key $value
      }
    }
    set key "$check difference"
    if {![dict exists $groups $group $key] || abs($difference) > abs([dict get $groups $group $key])} {
      dict set groups $group $key $difference
      dict set groups $group "$check register" $register
    }
  }
  if {!$any_path} {
    lappend neither $register
    set verdict "no path"
  } elseif {$verdict eq "ok"} {
    incr both
  } else {
    incr differing
  }
  lappend row $verdict
  puts $sink [join $row ,]
}
close $sink

# Print the misses and the table
foreach miss [lrange $misses 0 $shown-1] {
  puts "rehearsal: MISS  $corner $miss"
}
if {[llength $misses] > $shown} {
  puts "rehearsal: MISS  $corner ... [expr {[llength $misses] - $shown}] more in $results"
}
if {[llength $neither]} {
  set pins [lsort -unique [lmap register $neither {lindex [dict get $registers $register] 1}]]
  puts "rehearsal: $corner [llength $neither] registers have no path in either run, on the pins [join $pins " "]"
}

# Print the worst slacks and the largest differences, the views' slack less the flat one
puts [format "%-6s %-14s %-6s %5s %12s %12s %12s  %s" corner group check regs "worst views" "worst flat" \
  "largest diff" "at register"]
foreach group {{pixel inputs} {pixel outputs} {AXI inputs} {AXI outputs}} {
  foreach check {setup hold} {
    if {![dict exists $groups $group "$check difference"]} {
      continue
    }
    puts [format "%-6s %-14s %-6s %5d %12.2f %12.2f %+12.2f  %s" $corner $group $check \
      [dict get $group_sizes $group] [dict get $groups $group "$check worst liberty"] \
      [dict get $groups $group "$check worst flat"] [dict get $groups $group "$check difference"] \
      [dict get $groups $group "$check register"]]
  }
}

# Give the verdict
set counts "[dict size $registers] registers, $both agree within $tolerance ps, $differing differ\
  ([llength $misses] misses), [llength $neither] have no path in either run"
if {$compared == 0} {
  fail "$counts, so nothing was compared"
}
if {[llength $misses]} {
  puts "REHEARSAL FAIL $corner $counts"
  exit 1
}
puts "REHEARSAL PASS $corner $counts"
