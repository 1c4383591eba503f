# Loupe-AWB

Loupe-AWB is the multi-illuminant white-balance map engine of a phone image
signal processor. It takes demosaiced RGB pixels one per cycle, estimates for
every pixel how much of each of K illuminants lights it from a grid of tile
estimates, smooths those weights with an edge-aware recursive filter left to
right and top to bottom, and applies the weighted blend of K colour matrices.
It is one flat hardened block in ASAP7, built for 850 MHz at SS, 0.63 V,
100 C, with six single-port SRAMs and K = 2.

![Placed layout](runs/place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The first full pass has taken the design
through scan stitching, clock trees and global routing, with every stage
saved and every sign-off check that can judge a global-routed database
passed. Detailed routing reached 0 router markers after 2 h 59 min, but the
stage then stopped in filler placement before it wrote its database
([runs/06_detailed_route.rst](runs/06_detailed_route.rst)), so no routed
database, GDS or full sign-off run exists yet. A whole `signoff run
signoff/loupe_awb.toml` at commit 7e6fe8d ends `SIGNOFF OPEN`: lock, design,
bench, coverage, mutants, size and goals pass, and every layout, timing and
deck check is open for want of a routed database, each listed in
[signoff/pending](signoff/pending). The routing stage is fixed (commit
79b517e) and has not run again.

RTL freeze: the RTL is frozen with the content of commit cf6b642. No result
of this pass called for an RTL change. The outline from the frozen netlist
is a die of 178.518 x 119.012 um (21,246 um2) with a core of
174.150 x 112.320 um (specification, section Floorplan).

Layout figures come from the build of commit 915192b (placement, clock
tree, global route; `runs/04_clock_tree.rst`, `runs/05_global_route.rst`),
at 8 threads. The commits after it change the detailed-routing, ECO and
checking stages, make the SDC reader stop on an error inside the SDC, and
gate each scan output with `scan_en` at stitching; a
second build with that gate was checked through placement only (chains,
scan shift and four-state runs passed) before it was stopped. Function
figures come from `signoff run --only lock,design,bench,coverage,mutants` at
commit 79b517e. Preview figures are sign-off checks run on the
global-routed database of the 915192b build through a copy of the
configuration that names that database, which is not a sign-off run.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 850 Mpix/s | 850.0 Mpix/s | bench `workload`, 79b517e |
| Latency | at most 32 cycles | 31 cycles | bench `workload`, 79b517e |
| Output bit-exact with the model | every pixel | all ten runs pass at K = 2, 3 and 4 | `signoff --only bench`, `tests/run_bench_k.sh` |
| Coverage | 90% lines and branches | 99.9% lines, 98.5% branches | `signoff --only coverage`, 79b517e, in CI |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | `signoff --only mutants`, 79b517e |
| Placed cells | about 50,000 | 49,748 after placement, 53,493 after the tree and global route | `runs/05_global_route.rst`, 915192b |
| Setup at 850 MHz, SS, 5% OCV | no negative slack | +7.3 ps, TNS 0, at global route | `runs/05_global_route.rst`, 915192b |
| Hold at FF | no negative slack | +5.0 ps at global route, func mode with `scan_en` free so that scan links are timed | `runs/05_global_route.rst`, 915192b |
| Horizontal loop slack | reported, no exception | +286 ps on the global-routed database, wires estimated from placement | `scripts/loop_slack.tcl`, 915192b |
| Clock trees within 30 ps | means within 30 ps | axi_clk +2.1 ps from clk; clk skew 122.1 ps, axi_clk 9.2 ps | `scripts/check_clock_trees.tcl`, 915192b |
| SLVT share | at most 32% | 16.1% at global route | `scripts/check_floorplan.tcl`, 915192b |
| Starting utilization | 53% | 53.01% | `scripts/check_floorplan.tcl` |
| Outline | 3:2 rectangle | 178.518 x 119.012 um | `scripts/check_floorplan.tcl` |
| Scan chains | 24 chains within one flop | 24 chains of 288 to 289; shift passes through all | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| Reserved M7 tracks | every third track free | 930 of 2,789 obstructed; M7 carries 0.3% of the routing demand | `runs/05_global_route.rst` |
| Unknown control outputs after reset | none | none on the RTL and on the placed netlist with gated scan outputs; 15 scan outputs unknown on the 915192b netlists | `scripts/xsim.sh` |
| Equivalence, RTL match, structure, crossings, gate simulation | pass | pass on the global-routed netlist (preview) | `runs/06_detailed_route.rst` |
| Routing, DRC, LVS | clean | router reached 0 markers; database lost | `runs/06_detailed_route.rst` |
| Static IR drop | at most 3% per rail | not run | open |
| Timing with extracted parasitics, both modes | no negative slack | not run | open |

Closed: the specification, interface and review table; the reference model;
the complete RTL, frozen; the testbench with coverage and mutants, in CI;
the constraints of both modes; the flow through global routing with scan
stitching, clock trees and their repairs; the project's own checks (loop
slack, floorplan and chains, reserved tracks, clock trees, abstract, scan
shift and four-state simulations), each shown to fail on a broken input.
Open: a routed database, the ECO, final and GDS stages (written, never
run), the abstract check on a real abstract, timing views, and one `make
signoff` end to end.

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's self-test; `signoff run signoff/loupe_awb.toml --only
lock,design,bench,coverage,mutants`; the bench at K = 3 and K = 4 from a copy
of the RTL (`tests/run_bench_k.sh`); the flow through detailed placement with
the scan chains stitched; the floorplan and chain checks
(`scripts/check_floorplan.tcl`); the horizontal loop's setup slack
(`scripts/loop_slack.tcl`); `signoff run --early` on the placed database; the
clock-tree stage and the trees' balance (`scripts/check_clock_trees.tcl`); the
scan shift simulation through all 24 chains and the four-state reset
simulation of the placed netlist and of the RTL; and the self-tests that show
each own check failing on a broken input. It ends with a line
`N passed, N failed`.

The whole build and sign-off is

    make signoff

which builds to GDS (`make final`), runs `signoff run
signoff/loupe_awb.toml` with every check in both modes at both corners, and
then the own checks on the same layout: loop slack with the extracted
parasitics, floorplan and chains, reserved M7 tracks, clock trees, the
abstract, scan shift and the four-state run. It accepts only `SIGNOFF
PASS`. `make check-selftest` runs every own check on a broken input.

Flow stages, each with a database in `build/flow/`:

| target | script | output |
| --- | --- | --- |
| `make synth` | `flow/synth.tcl` (Yosys) | `synth.v`, cell counts |
| `make floorplan` | `flow/floorplan.tcl` | `2_floorplan.odb` |
| `make pdn` | `flow/pdn.tcl` | `3_pdn.odb` |
| `make scan` | `flow/scan.tcl` | `4_scan.odb` (scan flops) |
| `make place` | `flow/place.tcl`, `flow/stitch.tcl` | `5_place.odb`, `5_place.v`, `reports/scan_chains.txt`, `place.png` |
| `make cts` | `flow/cts.tcl` | `6_cts.odb` |
| `make grt` | `flow/grt.tcl` | `7_grt.odb` |
| `make route` | `flow/route.tcl` | `8_1_droute.odb`, `8_route.odb` (filled) |
| `make eco` | `flow/eco.tcl` | `9_eco.odb` |
| `make final` | `flow/final.tcl`, `flow/gds.py`, `flow/route_image.py` | `final.odb`, `final.def`, `final.v`, `final.lef`, `final.gds`, `route.png` |

Layout stages run at `THREADS=8` for the figures above, and a run repeats
exactly only at the same thread count. Detailed routing took 3 hours on this
machine. A stage reruns only when the content of its inputs changes. Keep `build/`
as a link to a folder outside the checkout.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every result), Yosys with its ABC, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and its self-test |
| `tb/`, `tests/` | the testbench, the case generator and its cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | flow stages and the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and review table |
