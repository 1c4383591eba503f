# Database with a broken scan chain

source [file dirname [info script]]/broken_copy.tcl

set mode $::env(MODE)
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build_dir/reports/scan_chains.txt"}]

# Read the chains from the chain file
set chains {}
set handle [open $chain_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(\d+)\s+\d+\s+(.*)$} $line -> index names]} {
    dict set chains $index [regexp -all -inline {\S+} $names]
  }
}
close $handle

proc flop {chain position} {
  set name [lindex [dict get $::chains $chain] $position]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "Flop $name of chain $chain is not in $::source_db."
  }
  return $inst
}

# Break the chain
# A swap exchanges the scan inputs of the third and sixth flop of chain 0, which closes a loop. A reconnection
# feeds the fourth flop of chain 0 from the fourth flop of chain 1, which forks chain 1.
if {$mode eq "swap"} {
  set first [[flop 0 2] findITerm SI]
  set second [[flop 0 5] findITerm SI]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "bad: swapped SI of [[flop 0 2] getName] and [[flop 0 5] getName]"
} elseif {$mode eq "reconnect"} {
  set input [[flop 0 3] findITerm SI]
  $input disconnect
  $input connect [[[flop 1 3] findITerm QN] getNet]
  puts "bad: SI of [[flop 0 3] getName] moved to QN of [[flop 1 3] getName]"
} elseif {$mode eq "end"} {
  # Find a synchronizer first stage well inside its chain
  set chain ""
  dict for {index names} $chains {
    foreach position [lsearch -all -regexp $names {^u_(axi_)?rst_sync[./]stage1}] {
      if {$position >= 1 && $position < [llength $names] - 2} {
        set chain $index
        set stage_position $position
      }
    }
  }
  if {$chain eq ""} {
    error "No synchronizer first stage lies inside a chain in $chain_file."
  }

  # Move the first stage to the end of its chain
  # Its successor takes its scan input, it takes the scan input of the last flop, and the scan output port moves
  # to its QN, so the last flop drops out of the chain.
  set stage [flop $chain $stage_position]
  set successor [flop $chain [expr {$stage_position + 1}]]
  set last [flop $chain end]
  set stage_input [[$stage findITerm SI] getNet]
  set last_input [[$last findITerm SI] getNet]
  foreach inst [list $successor $stage $last] {
    [$inst findITerm SI] disconnect
  }
  [$successor findITerm SI] connect $stage_input
  [$stage findITerm SI] connect $last_input
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect [[$stage findITerm QN] getNet]
  puts "bad: chain $chain ends on [$stage getName], [$last getName] left out"
} else {
  error "MODE must be swap, reconnect or end."
}

write_copy scan_chain_$mode
