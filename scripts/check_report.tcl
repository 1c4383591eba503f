# Loupe-AWB check verdicts

set failures 0
set checks 0

# Print and count one verdict
proc result {name passed detail} {
  incr ::checks
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

# Print the totals and exit 1 on any failure
proc finish {} {
  puts "check: [expr {$::checks - $::failures}] passed, $::failures failed"
  if {$::failures > 0} {
    exit 1
  }
}

# Print the first ten messages of a list
proc list_first {messages} {
  foreach message [lrange $messages 0 9] {
    puts "      $message"
  }
  if {[llength $messages] > 10} {
    puts "      ... [expr {[llength $messages] - 10}] more"
  }
}
