# Loupe-AWB repair of the router's markers on the ECO database
#
# The detailed router ends with no violations of its own, but its checker, run afterwards over the whole die, finds
# markers that the router left. scripts/router_markers.py classifies each against a GDS streamed from the database:
# not in the GDS in that form, meeting the rules there (the deck's and the technology LEF's), real, or unclear. This
# stage runs the checker over the ECO database, classifies its markers, and routes the nets of every real or unclear
# marker again around a keep-out on the marker, with the ECO's scratch route, which holds every other net as it is.
# The stage fails where a marker cannot be tied to a net.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_route.tcl

set flow_dir [file normalize [file dirname [info script]]]
set scripts_dir [file normalize $flow_dir/../scripts]
set folder $build_dir/repair
file delete -force $folder
file mkdir $folder

# Time a step
proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "repair: %s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Run the router's checker over the die, in a session of its own
# The checker keeps the design that it first read for its later calls in the same session, so it reads the ECO
# database there, tile by tile.
timed "router checker" {
  exec env DB=$build_dir/9_eco.odb REPORT=$folder/markers.rpt openroad -no_splash -threads $::env(THREADS) -exit \
    $scripts_dir/router_markers.tcl >@ stdout 2>@ stderr
}
if {![file exists $folder/markers.rpt]} {
  utl::error FLW 140 "The router's checker wrote no report."
}

# Stream the ECO database to GDS, as the final stage does
read_kit_lefs
read_db $build_dir/9_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
write_def $folder/eco.def
timed "GDS" {
  exec env GDS_DEF=$folder/eco.def GDS_OUT=$folder/eco.gds klayout -zz -r $flow_dir/gds.py >@ stdout 2>@ stderr
}

# Classify the markers against the GDS
# The classifier ends with MARKERS PASS when no marker is real or unclear, MARKERS FAIL with the counts when some
# are, and MARKERS FAIL with a reason and no counts when it cannot read its inputs, which stops the stage.
set failed [catch {
  exec python3 -B $scripts_dir/router_markers.py $folder/markers.rpt --gds $folder/eco.gds --top $top_name \
    --csv $folder/markers.csv --summary $folder/summary.csv 2>@1
} classification]
puts $classification
if {![regexp -line {^MARKERS (PASS|FAIL) (\d+) markers: (\d+) real, \d+ not in GDS, \d+ meet the deck and the LEF,\
    (\d+) unclear$} \
    $classification -> outcome total real unclear] || ($outcome eq "PASS") != !$failed} {
  utl::error FLW 141 "The marker classification did not finish, see the log."
}

# Read the real and unclear markers and their nets
package require csv
set handle [open $folder/markers.csv]
gets $handle
set repairs {}
set nets {}
while {[gets $handle line] >= 0} {
  lassign [csv::split $line] number - type layer x1 y1 x2 y2 sources verdict class rules gap
  if {$verdict ni {real unclear}} {
    continue
  }
  set marker_nets {}
  # The sources are split at spaces, not read as a Tcl list, which would drop the backslashes of escaped names
  foreach source [split $sources " "] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 142 "Marker $number names $name, which is no signal net of the block."
    }
    lappend marker_nets $name
    dict set nets $name 1
  }
  if {![llength $marker_nets]} {
    utl::error FLW 143 "Marker $number ($type on $layer, $verdict) names no signal net and cannot be repaired."
  }
  lappend repairs [list $type $layer $x1 $y1 $x2 $y2]
  dict set ::eco_keepout_nets [marker_keepout [list $type {} $layer $x1 $y1 $x2 $y2]] $marker_nets
  puts "repair: marker $number, $verdict, $type on $layer at $x1 $y1 $x2 $y2, $class $rules, nets $marker_nets"
}
close $handle
if {[llength $repairs] != $real + $unclear} {
  utl::error FLW 144 "The classification counts $real real and $unclear unclear markers, the table [llength $repairs]."
}

# Route the marked nets again
# The markers along those nets are recorded as the ECO route records them, less the real and unclear ones, so that
# any of those that the new wires keep counts as new and is routed again. Each real or unclear marker's box is a
# keep-out from the first route on, since the router would otherwise lay the same wire again. After each route,
# every marker along the rerouted nets that was not there before is classified again, and only those not in the GDS
# in that form may stand, as in the ECO route; the nets of the rest are routed again around keep-outs, three times at
# most.
set names [dict keys $nets]
set freed 0
set ::eco_freed_nets {}
set freed_nets {}
set rerouted $names
if {[llength $names]} {
  record_markers_before $names
  foreach marker $repairs {
    dict unset ::eco_markers_before $marker
  }
  set markers_before $::eco_markers_before
  write_def $folder/before.def
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set keepouts [lmap marker $repairs {
    lassign $marker type layer x1 y1 x2 y2
    marker_keepout [list $type {} $layer $x1 $y1 $x2 $y2]
  }]
  set route $names
  for {set pass 1} {1} {incr pass} {
    set ::eco_markers_before $markers_before
    timed "detailed route, pass $pass" {set markers [route_changed_nets $route $keepouts]}
    if {$markers != 0} {
      utl::error FLW 145 "The repair route left $markers router markers."
    }
    set freed_nets [lsort -unique [concat $freed_nets $::eco_freed_nets]]
    set rerouted [lsort -unique [concat $rerouted $freed_nets]]

    # Classify every new marker along the rerouted nets
    set new {}
    foreach marker [fresh_wire_markers $rerouted 0] {
      lassign $marker type nets layer x1 y1 x2 y2
      if {![dict exists $markers_before [list $type $layer $x1 $y1 $x2 $y2]]} {
        lappend new $marker
      }
    }
    set standing {}
    if {[llength $new]} {
      foreach marker $new verdict [classify_markers $new $folder] {
        puts "repair: pass $pass, $marker: $verdict"
        if {$verdict ne "not-in-GDS"} {
          lappend standing $marker
        }
      }
    }
    puts "repair: pass $pass, [llength $new] new markers along the rerouted nets, [llength $standing] in the GDS"
    if {![llength $standing]} {
      break
    }
    if {$pass == 3} {
      utl::error FLW 149 "The rerouted nets keep [llength $standing] markers in the GDS after three passes."
    }

    # Route the nets of the standing markers again
    set route {}
    foreach marker $standing {
      foreach name [lindex $marker 1] {
        if {$name in $rerouted} {
          dict set route $name 1
        }
      }
      lappend keepouts [marker_keepout $marker]
      dict set ::eco_keepout_nets [marker_keepout $marker] [lindex $marker 1]
    }
    set route [dict keys $route]
    foreach name $route {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set ::eco_freed_nets $freed_nets

  # Compare the wires of the untouched nets
  # Only the marked nets and the held nets that the route had to free may change. The comparison counts a net as
  # touched only where its pins changed, so the marked nets count among its untouched nets, and each net that it
  # names is checked against the rerouted ones.
  write_def $folder/after.def
  set freed [llength $::eco_freed_nets]
  set failed [catch {
    exec python3 -B $scripts_dir/compare_wires.py $folder/before.def $folder/after.def \
      --limit [llength $rerouted] --list 1000 2>@1
  } comparison]
  puts $comparison
  foreach {- name} [regexp -all -line -inline {^    (\S+), \d+ pieces before} $comparison] {
    if {$name ni $rerouted} {
      utl::error FLW 146 "The repair route changed the wires of untouched net $name."
    }
  }
  if {$failed} {
    utl::error FLW 147 "The repair route changed the wires of untouched nets."
  }
  global_connect
}

# Report
set report [open $build_dir/reports/9_repair.rpt w]
puts $report "Repair of the router's real markers on the ECO database of $top_name"
puts $report "checker: $total markers, $real real, $unclear unclear"
puts $report "nets routed again: [llength $names] marked, $freed held nets freed: [lsort $names] $::eco_freed_nets"
set handle [open $folder/summary.csv]
puts $report [read $handle]
close $handle
close $report
write_db $build_dir/9_repair.odb
puts "repair: [llength $names] nets of $real real and $unclear unclear markers routed again, $freed held nets freed;\
  wrote 9_repair.odb"
