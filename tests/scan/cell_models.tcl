# Kit cell models from Liberty

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_file $::env(MODELS_OUT)

# Read every logic and flop library of both threshold voltages
# The clock gates are described by a state table, which the reader skips, so they are modelled by hand in
# tests/scan/kit_models.v.
foreach vt {LVT SLVT} {
  foreach lib [list \
    asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    if {![file exists $lib_dir/$lib]} {
      error "cell models: $lib_dir/$lib is missing"
    }
    read_liberty -ignore_miss_func $lib_dir/$lib
  }
}

# Drop the unused inverted flop state and write the models
opt_clean -purge
write_verilog -noattr $out_file

# Make the rising-edge flops four-state at the clock
# The reader writes each flop as a process on posedge, which loads D even on an edge from or to an unknown level, as
# a gated clock gives while its enable is unknown. Such an edge must leave the flop unknown unless D equals its state.
set handle [open $out_file]
set text [read $handle]
close $handle
set flop_process {always @\(posedge CLK\)\n\s+(\w+) <= (\w+);}
set four_state_process {reg clock_last;
  always @(CLK) begin
    if (CLK === 1'b1 \&\& clock_last === 1'b0)
      \1 <= \2;
    else if (CLK !== 1'b0 \&\& clock_last !== 1'b1 \&\& \1 !== \2)
      \1 <= 1'bx;
    clock_last = CLK;
  end}
set flops [regsub -all $flop_process $text $four_state_process text]
if {$flops == 0} {
  error "cell models: no rising-edge flop found in $out_file"
}
set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "cell models: wrote $out_file, $flops flop cells made four-state at the clock"
