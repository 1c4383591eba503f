# Loupe-AWB synthesis

yosys -import

set rtl_files $::env(RTL_FILES)
set top $::env(TOP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib]

# Read the kit cells and macros as black boxes
puts "synth: reading liberty"
foreach lib [concat $cell_libs [list $flop_lib] $macro_libs] {
  read_liberty -lib $lib
}

# Read and elaborate the RTL
puts "synth: reading [llength $rtl_files] RTL files, top $top"
foreach file $rtl_files {
  read_verilog -defer -sv $file
}
hierarchy -check -top $top

# Run the generic flow flat, with fast adders
puts "synth: generic synthesis"
synth -flatten -top $top -noabc -extra-map +/choices/kogge-stone.v

# Drop simulation-only assertions and prints
chformal -remove
delete {t:$print}

# Name every flop after its register bit
# Tcl's own rename shadows the Yosys command, so it is called through yosys.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# Map flops to the plain flop that has a scan twin
puts "synth: mapping flops"
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt
setundef -zero

# Map logic for delay at the core clock period
# The fractional-drive cells are left out to ease routing congestion, as the platform does. The load is about four
# gate inputs. With a driver and a load given, ABC also buffers and sizes.
puts "synth: mapping logic"
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
set cell_dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend cell_dont_use -dont_use $cell
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 4.0"
close $constraints
set period [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : 1176}]
abc {*}$abc_libs {*}$cell_dont_use -constr $out_dir/abc.constr -D $period
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Write the netlist
puts "synth: writing $out_dir/synth.v"
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Report area, once without the macros
set stat_libs {}
foreach lib [concat $cell_libs [list $flop_lib]] {
  lappend stat_libs -liberty $lib
}
set stat [tee -q -s result.string stat {*}$stat_libs]
if {![regexp {Chip area for module '\\[^']+': ([0-9.]+)} $stat -> area]} {
  error "synth: no chip area in the stat report"
}
foreach lib $macro_libs {
  lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_libs

# Count cells by kind and threshold voltage
proc count {pattern} {
  set names [string trim [tee -q -s result.string select -list $pattern]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set total [count t:*]
set slvt [count t:*_ASAP7_75t_SL]
set slvt_pct [expr {100.0 * $slvt / $total}]
set report [open $out_dir/synth_cells.txt w]
puts $report "# Written by flow/synth.tcl"
puts $report [format "%-28s %10s" "top" $top]
puts $report [format "%-28s %10d" "cells" $total]
puts $report [format "%-28s %10d" "LVT cells" [count t:*_ASAP7_75t_L]]
puts $report [format "%-28s %10d" "SLVT cells" $slvt]
puts $report [format "%-28s %10.1f" "SLVT share (%)" $slvt_pct]
puts $report [format "%-28s %10d" "flops" [count t:DFF*]]
puts $report [format "%-28s %10d" "clock gates" [count t:ICG*]]
puts $report [format "%-28s %10d" "macros" [count t:fakeram*]]
puts $report [format "%-28s %10d" "tie cells" [count t:TIE*]]
puts $report [format "%-28s %10d" "buffers" [count t:BUF*]]
puts $report [format "%-28s %10.1f" "standard cell area (um2)" $area]
close $report
puts [string trim [read [open $out_dir/synth_cells.txt]]]
if {$slvt_pct > 32.0} {
  puts "synth: warning: SLVT share $slvt_pct% is over the 32% cap"
}
puts "synth: done"
