# Loupe-AWB ECO routing of changed nets

set eco_route_flow_dir [file normalize [file dirname [info script]]]

# Record each instance's cell and place and each net's pins
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Legalize only the new and resized cells
# Every other placed cell is locked, so that legalizing does not shift neighbours and leave them to be routed again.
proc legalize_changed_cells {states_before} {
  set block [ord::get_db_block]
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states_before $name]
        && [lindex [dict get $states_before $name] 0] eq [[$inst getMaster] getName]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Remove the wires of the touched nets
# Nets whose pins changed, and every net of a cell that was added, resized or moved, count as touched. Returns the
# touched nets by name, and sets the counts of changed and added cells in the caller's changed_cells and added_cells.
proc clear_touched_nets {states_before pins_before} {
  upvar 1 changed_cells changed_cells added_cells added_cells
  set block [ord::get_db_block]
  set touched {}
  set changed_cells 0
  set added_cells 0
  dict for {name state} [instance_states] {
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq $state} {
      continue
    }
    incr changed_cells
    if {![dict exists $states_before $name]} {
      incr added_cells
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  record_markers_before [dict keys $touched]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# Write the scratch session's inputs
# Keep-outs are layer and box in database units.
proc write_route_scratch {names folder keepouts} {
  file mkdir $folder
  file delete $folder/routed_wires.tcl
  write_def $folder/scratch.def
  set handle [open $folder/changed_nets.txt w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
  set handle [open $folder/keepouts.txt w]
  foreach keepout $keepouts {
    puts $handle $keepout
  }
  close $handle
  puts "eco route: wrote $folder/scratch.def, [llength $names] nets to route and [llength $keepouts] keep-outs"
}

# Find the routing patches of a wire
# The decoder cannot hand a patch's corners to Tcl, so they are read from the raw operands that follow each patch
# opcode, in the decoder's order.
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  return $patches
}

# Decode a wire into encoder steps
# Only the steps that the detailed router writes are known. A junction, short or virtual wire stops the run rather
# than being copied wrong.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set patches {}
  set patch_count 0
  set point {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        set point [$decoder getPoint]
        lappend steps [list point {*}$point]
      }
      5 {
        set point_ext [$decoder getPoint_ext]
        set point [lrange $point_ext 0 1]
        lappend steps [list point {*}$point_ext]
      }
      6 {
        lappend steps [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend steps [list tech_via [[$decoder getTechVia] getName]]
      }
      8 {
        if {$patch_count == 0} {
          set patches [wire_patches $wire]
        }
        set patch [lindex $patches $patch_count]
        incr patch_count
        if {[llength $patch] != 4 || [llength $point] != 2} {
          error "patch $patch_count of net [[$wire getNet] getName] has no point or corners"
        }
        lappend steps [list rect [[$decoder getLayer] getName] {*}$point {*}$patch]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lappend steps [list rule [[$rule getNonDefaultRule] getName]]
      }
      12 {
        break
      }
      default {
        error "net [[$wire getNet] getName] has wire opcode $opcode, which the ECO route does not copy"
      }
    }
  }
  if {$patch_count != [llength $patches]} {
    error "net [[$wire getNet] getName] has [llength $patches] patches, the decoder gave $patch_count"
  }
  return $steps
}

# Hold every unchanged net as special wiring
# The router keeps special wiring as it is and checks new wires against it, but neither routes it nor reports
# violations between two of its shapes. Each unchanged net therefore loses its guides and takes its segments, vias
# and patches as special boxes, so that only the changed nets are routed.
proc hold_unchanged_nets {changed} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held 0
  set boxes 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    $net clearGuides
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $net setSpecial
      incr unrouted
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]

    # Copy segments and vias
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          if {[$shape getTechVia] ne "NULL"} {
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          }
        } else {
          odb::dbSBox_create $swire [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            NONE
        }
        incr boxes
      }
    }

    # Copy patches
    if {![llength [wire_patches $wire]]} {
      set steps {}
    } else {
      set steps [wire_steps $wire]
    }
    foreach step $steps {
      if {[lindex $step 0] eq "rect"} {
        lassign $step - layer x y x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
          [expr {$y + $y2}] NONE
        incr boxes
      }
    }

    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "eco route: $held unchanged nets held as $boxes special boxes, $unrouted unrouted nets held"
}

# Route the changed nets in a session read from the scratch DEF
# On a session read from the .odb, the same steps crashed at the router's end, in writing its pin access points
# (signal 11 in dbITerm::setAccessPoint). Each changed net's new wire is written as encoder steps.
proc route_scratch {folder} {
  read_kit_lefs
  read_def $folder/scratch.def
  set block [ord::get_db_block]

  # Read the changed nets
  set changed {}
  set handle [open $folder/changed_nets.txt]
  while {[gets $handle name] >= 0} {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 130 "Changed net $name is not in the scratch DEF."
    }
    dict set changed $name 1
  }
  close $handle
  puts "eco route: [dict size $changed] changed nets to route"

  # Hold the rest
  set start [clock milliseconds]
  hold_unchanged_nets $changed
  puts [format "eco route: holding took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

  # Block the places of earlier markers
  set tech [[ord::get_db] getTech]
  set keepouts 0
  if {[file exists $folder/keepouts.txt]} {
    set handle [open $folder/keepouts.txt]
    while {[gets $handle line] >= 0} {
      lassign $line layer x1 y1 x2 y2
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      incr keepouts
    }
    close $handle
  }
  puts "eco route: $keepouts keep-outs"

  # Route globally and in detail
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_routing_adjustments
  global_route -allow_congestion -verbose
  detailed_route -output_drc $folder/drc.rpt -droute_end_iter 20 -verbose 1
  set markers [drt::detailed_route_num_drvs]
  puts "eco route: $markers router markers"

  # Write the new wires
  set handle [open $folder/routed_wires.tcl.part w]
  puts $handle [list markers $markers]
  dict for {name -} $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      puts $handle [list net $name {}]
    } else {
      puts $handle [list net $name [wire_steps [$net getWire]]]
    }
  }
  close $handle
  file rename -force $folder/routed_wires.tcl.part $folder/routed_wires.tcl
}

# Build the routed wires into the real database
proc splice_routed_wires {folder} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set markers -1
  set spliced 0
  set empty 0
  set handle [open $folder/routed_wires.tcl]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "markers"} {
      set markers [lindex $line 1]
      continue
    }
    lassign $line - name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 131 "Routed net $name is not in the database."
    }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 132 "Net $name still has its old wire."
    }
    if {![llength $steps]} {
      incr empty
      continue
    }

    # Replay the steps
    # A path's non-default rule follows it as its own step, so each path is opened once its rule is known.
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set open_path {}
    foreach step [concat $steps {{end}}] {
      set kind [lindex $step 0]
      if {[llength $open_path] && $kind ne "rule"} {
        lassign $open_path layer type
        $encoder newPath $layer $type
        set open_path {}
      }
      switch $kind {
        path {
          set open_path [list [$tech findLayer [lindex $step 1]] [lindex $step 2]]
        }
        rule {
          lassign $open_path layer type
          set rule [[$block findNonDefaultRule [lindex $step 1]] getLayerRule $layer]
          $encoder newPath $layer $type $rule
          set open_path {}
        }
        point {
          $encoder addPoint {*}[lrange $step 1 end]
        }
        via {
          set via [$block findVia [lindex $step 1]]
          if {$via eq "NULL"} {
            utl::error FLW 133 "Net $name uses via [lindex $step 1], which the database does not have."
          }
          $encoder addVia $via
        }
        tech_via {
          $encoder addTechVia [$tech findVia [lindex $step 1]]
        }
        rect {
          $encoder addRect {*}[lrange $step 4 7]
        }
        iterm {
          $encoder addITerm [[$block findInst [lindex $step 1]] findITerm [lindex $step 2]]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $step 1]]
        }
        end {
          $encoder end
        }
      }
    }
    incr spliced
  }
  close $handle
  if {$markers < 0} {
    utl::error FLW 134 "$folder/routed_wires.tcl gives no marker count."
  }
  puts "eco route: $spliced nets spliced, $empty without wires, $markers router markers"
  return $markers
}

# Find the checker's markers along the wires of some nets
# The router's own checker runs on the real database in the tiles of 15 um that the nets' wires cross, since one box
# over the die took 11.7 GB. Returns the markers that name one of the nets, or one of the nets of filter where it is
# given, or every marker in those tiles with any_net set, each as type, nets, layer and box.
proc wire_markers {names folder {any_net 0} {filter {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tile [expr {15 * [$block getDbUnitsPerMicron]}]
  set margin [$block getDbUnitsPerMicron]
  set changed {}
  set tiles {}
  foreach name [expr {[llength $filter] ? $filter : $names}] {
    dict set changed $name 1
  }
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set previous {}
    foreach step [wire_steps $wire] {
      if {[lindex $step 0] ne "point"} {
        set previous {}
        continue
      }
      set point [lrange $step 1 2]
      if {![llength $previous]} {
        set previous $point
      }
      lassign [lsort -integer [list [lindex $previous 0] [lindex $point 0]]] x1 x2
      lassign [lsort -integer [list [lindex $previous 1] [lindex $point 1]]] y1 y2
      for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
        for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
          dict set tiles "$i $j" 1
        }
      }
      set previous $point
    }
  }

  # Check each tile and keep the markers on changed nets
  set violations {}
  dict for {key -} $tiles {
    lassign $key i j
    set area [list [expr {max($i * $tile - $margin, [$die xMin])}] [expr {max($j * $tile - $margin, [$die yMin])}] \
      [expr {min(($i + 1) * $tile + $margin, [$die xMax])}] [expr {min(($j + 1) * $tile + $margin, [$die yMax])}]]
    drt::check_drc -box $area -output_file $folder/check_tile.rpt
    set handle [open $folder/check_tile.rpt]
    set lines [split [read $handle] \n]
    close $handle
    for {set k 0} {$k < [llength $lines]} {incr k} {
      if {![regexp {^violation type: (.*)$} [lindex $lines $k] -> type]} {
        continue
      }
      set nets [regexp -all -inline {net:(\S+)} [lindex $lines [expr {$k + 1}]]]
      set nets [lmap {- net} $nets {set net}]
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          [lindex $lines [expr {$k + 2}]] -> x1 y1 x2 y2 layer]} {
        utl::error FLW 135 "Cannot read the checker's marker: [lindex $lines [expr {$k + 2}]]"
      }
      if {$any_net || [llength [lmap net $nets {if {[dict exists $changed $net]} {set net} else continue}]]} {
        dict set violations [list $type $nets $layer $x1 $y1 $x2 $y2] 1
      }
    }
  }
  puts "eco route: [dict size $tiles] tiles checked, [dict size $violations] markers"
  return [dict keys $violations]
}

# Run the checker in a session of its own
# The checker keeps the design that it first read for its later calls in the same session. A second check there saw
# the touched nets' old wires, which showed as shorts against the new ones. Each check therefore reads a fresh copy of
# the database.
proc fresh_wire_markers {names any_net {filter {}}} {
  set folder $::build_dir/eco_route
  file mkdir $folder
  file delete $folder/markers.txt
  write_db $folder/check.odb
  set handle [open $folder/check_nets.txt w]
  puts $handle [join $names \n]
  close $handle
  set handle [open $folder/check_filter.txt w]
  puts $handle [join $filter \n]
  close $handle
  set commands [string map [list DIR $::eco_route_flow_dir FOLDER $folder ANY $any_net] {
    source DIR/setup.tcl
    source DIR/eco_route.tcl
    if {[catch {
      read_db FOLDER/check.odb
      set handle [open FOLDER/check_nets.txt]
      set names [split [string trim [read $handle]] \n]
      close $handle
      set handle [open FOLDER/check_filter.txt]
      set filter [split [string trim [read $handle]] \n]
      close $handle
      set markers [wire_markers $names FOLDER ANY $filter]
      set handle [open FOLDER/markers.part w]
      puts $handle $markers
      close $handle
      file rename -force FOLDER/markers.part FOLDER/markers.txt
    } message]} {
      puts "eco route: check failed: $message"
      exit 1
    }
  }]
  exec openroad -no_splash -threads $::env(THREADS) -exit << $commands >@ stdout 2>@ stderr
  set handle [open $folder/markers.txt]
  set markers [string trim [read $handle]]
  close $handle
  return $markers
}

# Record the checker's markers along the touched nets before their wires go
# On the routed database the checker already finds markers that the router left and sign-off does not report,
# about one in each tile. Those that the new wires keep in place are not counted against them.
proc record_markers_before {names} {
  set ::eco_markers_before {}
  foreach marker [fresh_wire_markers $names 1] {
    lassign $marker type nets layer x1 y1 x2 y2
    dict set ::eco_markers_before [list $type $layer $x1 $y1 $x2 $y2] $nets
  }
  puts "eco route: [dict size $::eco_markers_before] markers along the touched nets before the repair"
}

# Classify markers against a GDS of the block
# The GDS is streamed from a DEF of the block as the final stage streams it, and scripts/router_markers.py gives each
# marker a verdict from the shapes there and the rule values of the deck and of the technology LEF: real, unclear,
# not in the GDS in that form, or meeting both. Returns the verdicts in the markers' order. A classification that
# does not finish stops the run.
proc classify_markers {markers folder} {
  set report $folder/new_markers.rpt
  set handle [open $report w]
  foreach marker $markers {
    lassign $marker type nets layer x1 y1 x2 y2
    puts $handle "violation type: $type"
    puts $handle "\tsrcs: [join [lmap net $nets {string cat net: $net}] { }]"
    puts $handle "\tbbox = ($x1, $y1) - ($x2, $y2) on Layer $layer"
  }
  close $handle
  write_def $folder/check.def
  exec env GDS_DEF=$folder/check.def GDS_OUT=$folder/check.gds klayout -zz -r $::eco_route_flow_dir/gds.py \
    >@ stdout 2>@ stderr
  file delete $folder/new_markers.csv
  catch {
    exec python3 -B $::eco_route_flow_dir/../scripts/router_markers.py $report --gds $folder/check.gds \
      --top $::top_name --csv $folder/new_markers.csv 2>@1
  } classification
  if {![regexp -line {^MARKERS (PASS|FAIL) \d+ markers: } $classification] || ![file exists $folder/new_markers.csv]} {
    puts $classification
    utl::error FLW 139 "The classification of the new markers did not finish."
  }
  package require csv
  set handle [open $folder/new_markers.csv]
  gets $handle
  set verdicts {}
  while {[gets $handle line] >= 0} {
    lappend verdicts [lindex [csv::split $line] 9]
  }
  close $handle
  if {[llength $verdicts] != [llength $markers]} {
    utl::error FLW 148 "The classification gave [llength $verdicts] verdicts for [llength $markers] markers."
  }
  return $verdicts
}

# Check the changed nets' wires in the real database
# The router does not check its corner spacing rule against special wiring, so a new wire can end too close to the
# corner of a held one. A marker on a changed net is new unless the same marker, by type, layer and box, was there
# before the repair. Only the nets routed since the last check have new shapes, so only the tiles that their wires
# cross are checked, for markers on any changed net. New markers are then classified against a GDS of the block, and
# only those that the GDS does not have in that form may stand and join the record of earlier markers; every other
# one, real, unclear or meeting the rules in the GDS, is returned to be routed again, as the repair stage does.
proc check_changed_wires {names folder routed} {
  set new {}
  set kept 0
  foreach marker [fresh_wire_markers $routed 0 $names] {
    lassign $marker type nets layer x1 y1 x2 y2
    if {[info exists ::eco_markers_before] && [dict exists $::eco_markers_before [list $type $layer $x1 $y1 $x2 $y2]]} {
      incr kept
      continue
    }
    lappend new $marker
  }
  set violations {}
  if {[llength $new]} {
    foreach marker $new verdict [classify_markers $new $folder] {
      lassign $marker type nets layer x1 y1 x2 y2
      puts "eco route: $type on $layer between $nets at $x1 $y1 $x2 $y2: $verdict"
      if {$verdict ne "not-in-GDS"} {
        lappend violations $marker
      } else {
        dict set ::eco_markers_before [list $type $layer $x1 $y1 $x2 $y2] $nets
      }
    }
  }
  puts "eco route: [llength $new] new markers on changed nets, [llength $violations] of them in the GDS,\
    $kept markers that were there before"
  return $violations
}

# Prepare the nets of the last markers for another route
# Each marker's box, widened by 2 nm, becomes a keep-out on its layer, so that the new wire keeps its spacing from
# the held shape, and the changed nets that it names lose their wires. Held nets stay held: routing the held net of
# each marker again with the changed one was tried on the repair of the 1.1 build, and the freed nets, whose whole
# wires the router then laid anew, came back with more markers against other held nets than they had cleared (6
# nets with 11 markers, then 15 nets with 19). Returns the nets to route again.
proc prepare_reroute {names violations keepouts_name} {
  upvar 1 $keepouts_name keepouts
  set block [ord::get_db_block]
  set changed {}
  foreach name $names {
    dict set changed $name 1
  }
  set reroute {}
  foreach violation $violations {
    lassign $violation type nets layer x1 y1 x2 y2
    foreach net $nets {
      if {[dict exists $changed $net]} {
        dict set reroute $net 1
      }
    }
    lappend keepouts [marker_keepout $violation]
    dict set ::eco_keepout_nets [marker_keepout $violation] $nets
  }
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $reroute]
}

# A marker's box, widened by 2 nm, as a keep-out: layer and box in database units
proc marker_keepout {marker} {
  lassign $marker type nets layer x1 y1 x2 y2
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $layer [expr {round($x1 * $units) - 2}] [expr {round($y1 * $units) - 2}] \
    [expr {round($x2 * $units) + 2}] [expr {round($y2 * $units) + 2}]]
}

# Free the nets of the router's last markers
# A held net can block a changed one for good, such as a held wire across the only access to a new cell's pin. Every
# net that the router's markers name loses its wires, so that the next route takes the held ones too. The held nets
# freed so are listed in eco_freed_nets, the only untouched nets whose wires may change. Returns the freed nets.
proc free_marked_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  if {![dict size $nets]} {
    utl::error FLW 137 "The router's markers in $report name no net."
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 138 "The router's marker names $name, which is no signal net of the block."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$name ni $::eco_touched_names && $name ni $::eco_freed_nets} {
      lappend ::eco_freed_nets $name
    }
  }
  return [dict keys $nets]
}

# Keep-outs that the router cannot keep clear of
# A keep-out over the only access to a pin makes the router run its wire into it, which its checker reports as a
# marker against an obstruction, and routing the same nets again around the same keep-outs repeats it. Each keep-out
# that such a marker touches on its layer is dropped for the rest of the run, and the held nets of the marker that
# made it are freed, so that the next route can move the held wire instead. Returns the nets freed.
set ::eco_keepout_nets {}
set ::eco_dropped_keepouts {}
proc drop_blocking_keepouts {report keepouts_name} {
  upvar 1 $keepouts_name keepouts
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set freed {}
  for {set k 0} {$k < [llength $lines]} {incr k} {
    if {![string match "violation type:*" [lindex $lines $k]] || \
        ![string match "*obstruction:*" [lindex $lines [expr {$k + 1}]]]} {
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        [lindex $lines [expr {$k + 2}]] -> x1 y1 x2 y2 layer]} {
      utl::error FLW 150 "Cannot read the router's marker: [lindex $lines [expr {$k + 2}]]"
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    set kept {}
    foreach keepout $keepouts {
      lassign $keepout keepout_layer kx1 ky1 kx2 ky2
      if {$keepout_layer eq $layer && $kx1 <= [lindex $box 2] && [lindex $box 0] <= $kx2 && \
          $ky1 <= [lindex $box 3] && [lindex $box 1] <= $ky2} {
        lappend ::eco_dropped_keepouts $keepout
        set nets [expr {[dict exists $::eco_keepout_nets $keepout] ? [dict get $::eco_keepout_nets $keepout] : {}}]
        puts "eco route: keep-out $keepout blocks the router, dropped; its marker's nets: $nets"
        foreach name $nets {
          set net [$block findNet $name]
          if {$net eq "NULL" || [$net isSpecial] || $name in $::eco_touched_names || $name in $freed} {
            continue
          }
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          if {$name ni $::eco_freed_nets} {
            lappend ::eco_freed_nets $name
          }
          lappend freed $name
        }
      } else {
        lappend kept $keepout
      }
    }
    set keepouts $kept
  }
  return $freed
}

# Route the changed nets and keep every other wire
# The detailed router on the routed database walks the whole die, reports violations between unchanged nets that
# sign-off does not see, and moves their wires. The changed nets are therefore routed in a second OpenROAD session
# that holds every other net as special wiring, and their new wires are copied back and checked. Nets with markers
# are routed again around keep-outs, six times at most: in the 1.1 build the markers fell from 20 to 6 to 1 over
# three reroutes, each at a new place. Keep-outs may be given for the first route. Returns the router's markers.
proc route_changed_nets {names {keepouts {}}} {
  set ::eco_touched_names $names
  set folder $::build_dir/eco_route
  set route $names
  set commands [string map [list DIR $::eco_route_flow_dir FOLDER $folder] {
    source DIR/setup.tcl
    source DIR/eco_route.tcl
    if {[catch {route_scratch FOLDER} message]} {
      puts "eco route: scratch routing failed: $message"
      exit 1
    }
  }]
  set ::eco_freed_nets {}
  set attempts 6
  set unchecked {}
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set keepouts [lmap keepout $keepouts {if {$keepout in $::eco_dropped_keepouts} continue; set keepout}]
    write_route_scratch $route $folder $keepouts
    exec openroad -no_splash -threads $::env(THREADS) -exit << $commands >@ stdout 2>@ stderr
    set markers [splice_routed_wires $folder]
    set unchecked [lsort -unique [concat $unchecked $route]]
    if {$markers > 0} {
      set route [free_marked_nets $folder/drc.rpt]
      set route [lsort -unique [concat $route [drop_blocking_keepouts $folder/drc.rpt keepouts]]]
      set names [lsort -unique [concat $names $route]]
      puts "eco route: attempt $attempt left $markers router markers, routing [llength $route] nets again with\
        [llength $::eco_freed_nets] held nets freed"
      continue
    }
    set violations [check_changed_wires $names $folder $unchecked]
    set unchecked {}
    if {![llength $violations]} {
      return 0
    }
    set route [prepare_reroute $names $violations keepouts]
    set names [lsort -unique [concat $names $route]]
    puts "eco route: attempt $attempt left [llength $violations] markers, routing [llength $route] nets again"
  }
  utl::error FLW 136 "The changed nets keep markers after $attempts routes."
}
