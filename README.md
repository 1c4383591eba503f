# Loupe-AWB

Loupe-AWB is the multi-illuminant white-balance map engine of a phone image
signal processor. It takes demosaiced RGB pixels one per cycle, estimates for
every pixel how much of each of K illuminants lights it from a grid of tile
estimates, smooths those weights with an edge-aware recursive filter left to
right and top to bottom, and applies the weighted blend of K colour matrices.
It is one flat hardened block in ASAP7, built for 850 MHz at SS, 0.63 V,
100 C, with six single-port SRAMs and K = 2.

![Routed layout](runs/route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off views and what
the top level provides are in [doc/integration.rst](doc/integration.rst), and
the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The whole flow has run from an empty build
folder to GDS, and `make signoff` has run end to end, last at commit 28f780d
([runs/07_routed_build.rst](runs/07_routed_build.rst)). The sign-off command
ends `SIGNOFF OPEN`: 24 checks pass, among them routing, DRC, LVS,
equivalence, gate simulation, crossings, SDC and exceptions, and four stay
open: static IR drop, hold slack, clock-pin slew and signal slew, so `make
signoff`, which accepts only `SIGNOFF PASS`, fails. Setup is met in every
mode and corner. All the own checks pass: loop slack,
floorplan and chains, reserved tracks, clock trees, abstract, scan shift
and the four-state run. Each miss stands in [signoff/pending](signoff/pending)
with its figure. The ECO stage adds no cells, because its reroute broke the
routed database in its first trial; its one repair is a Vt swap of the AXI
root delay cells, which needs no new wires.

RTL freeze: the RTL is frozen with the content of commit cf6b642. No result
called for an RTL change. The outline from the frozen netlist is a die of
178.518 x 119.012 um (21,246 um2) with a core of 174.150 x 112.320 um
(specification, section Floorplan).

Layout and sign-off figures come from the build of commit 28f780d: synthesis
to global route at 8 threads, detailed routing at 12, ECO and final stages
at 4. Function figures come from the same sign-off run.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 850 Mpix/s | 850.0 Mpix/s | bench `workload`, sign-off run, 28f780d |
| Latency | at most 32 cycles | 31 cycles | bench `workload`, sign-off run, 28f780d |
| Output bit-exact with the model | every pixel | all ten runs pass at K = 2; K = 3 and 4 pass in CI | sign-off `bench`, `tests/run_bench_k.sh` |
| Coverage | 90% lines and branches | 99.9% lines, 98.5% branches | sign-off `coverage`, 28f780d, in CI |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off `mutants`, 28f780d |
| Placed cells | about 50,000 | 53,508 after routing (48,868 synthesized) | sign-off `size`, 28f780d |
| Setup at 850 MHz, SS, 5% OCV | no negative slack | +12.4 ps, extracted, every mode met | sign-off `slack`, 28f780d |
| Hold at SS, TT and FF | no negative slack | func FF -2.9 ps (6 endpoints), shift SS -46.0 ps (18 endpoints, from `scan_in` ports and AXI registers) | sign-off `slack`, 28f780d, open |
| Slew, capacitance, fanout | within limits | 78 pins over 320 ps at SS, worst 484 ps on the pixel outputs' reset branch | sign-off `electrical`, 28f780d, open |
| Clock-pin slew at TT | at most 60 ps | 81.1 ps on 46 of 6,932 pins | sign-off `clocks`, 28f780d, open |
| Horizontal loop slack | reported, no exception | +285 ps at SS with the sign-off parasitics | `scripts/loop_slack.tcl`, 28f780d |
| Clock trees within 30 ps | means within 30 ps | axi_clk +8.7 ps from clk; clk skew 103.4 ps, axi_clk 9.4 ps | `scripts/check_clock_trees.tcl`, 28f780d |
| SLVT share | at most 32% | 16.2% of 53,508 cells | `scripts/check_floorplan.tcl`, 28f780d |
| Starting utilization | 53% | 53.01% | `scripts/check_floorplan.tcl` |
| Outline | 3:2 rectangle | 178.518 x 119.012 um | `scripts/check_floorplan.tcl` |
| Scan chains | 24 chains within one flop | 24 chains of 288 to 289; shift passes through all on the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh`, 28f780d |
| Reserved M7 tracks | no block wire on them | 0 of 924 signal and 1,206 supply M7 shapes on the 930 reserved tracks; abstract clean | `scripts/check_reserved_tracks.tcl`, `scripts/check_abstract.py`, 28f780d |
| Unknown control outputs after reset | none | none on the final netlist | `scripts/xsim.sh`, 28f780d |
| Routing, DRC, LVS | clean | pass; the DRC deck ran on 44 of 216 windows | sign-off `routing`, `drc`, `lvs`, 28f780d |
| Static IR drop | at most 3% per rail | VDD 3.56%, VSS 3.01% | sign-off `ir`, 28f780d, open |
| Power, workload | reported | 36.9 mW (21.3 mW in the SRAMs, an estimate) | sign-off `power`, 28f780d |

Closed: the specification, interface, integration notes and review table;
the reference model; the complete RTL, frozen; the testbench with coverage
and mutants, in CI; the constraints of both modes; the flow from synthesis
to GDS with scan stitching, clock trees, routing and the hand-off views
(`make views`); the project's own checks, each shown to fail on a broken
input. Open: the hold, slew and clock-slew repairs, which need an ECO whose
reroute keeps the routed wires or a rerun from the clock tree; the static
drop at the north edge.

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's self-test; `signoff run signoff/loupe_awb.toml --only
lock,design,bench,coverage,mutants`; the bench at K = 3 and K = 4 from a copy
of the RTL (`tests/run_bench_k.sh`); the flow through detailed placement with
the scan chains stitched; the floorplan and chain checks
(`scripts/check_floorplan.tcl`); the horizontal loop's setup slack
(`scripts/loop_slack.tcl`); `signoff run --early` on the placed database; the
scan shift simulation through all 24 chains and the four-state reset
simulation of the placed netlist and of the RTL; and the self-tests that show
each own check failing on a broken input. The layout and scan checks are
shown failing on a small design that `tests/checks/small_design.py` and
`tests/checks/small_database.tcl` build in seconds. It has the block's ports,
reset synchronizers, output clock gate and 24 chains, but no SRAMs, so the
floorplan check's utilization, macro, channel and keep-out items are judged
only on the real placement. The four-state run is shown failing on broken
copies of the RTL and of the placed netlist. CI ends with a line `N passed, N
failed` and took 1,218 s at 4 threads on a clean checkout. The clock-tree
stage and the trees' balance check run only in `make signoff`, on the routed
and extracted layout.

The whole build and sign-off is

    make signoff

which builds to GDS (`make final`), writes the hand-off views (`make
views`), runs `signoff run signoff/loupe_awb.toml` with every check in both
modes at every corner, and then the own checks on the same layout: loop slack with the extracted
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
| `make views` | `flow/views.tcl` | `views/`: GDS, LEF, netlist, SPEF, SDC, `loupe_awb_ss.lib`, `loupe_awb_ff.lib` |

A run repeats exactly only at the same thread count, and the figures above
come from the thread counts given under Status. Detailed routing took 2 hours
at 12 threads on this machine. A stage reruns only when the content of its
inputs changes. Keep `build/` as a link to a folder outside the checkout.
`ECO_ROUNDS` sets the ECO's repair rounds that add cells and reroute; it is
0 until the ECO's reroute keeps the routed wires (`runs/07_routed_build.rst`).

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
