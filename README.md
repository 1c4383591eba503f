# Loupe-AWB

Loupe-AWB is the multi-illuminant white-balance map engine of a phone image
signal processor. It takes demosaiced RGB pixels one per cycle, estimates for
every pixel how much of each of K illuminants lights it from a grid of tile
estimates, smooths those weights with an edge-aware recursive filter left to
right and top to bottom, and applies the weighted blend of K colour matrices.
It is one flat hardened block in ASAP7, built for 850 MHz at SS, 0.63 V,
100 C, with six single-port SRAMs and K = 2.

![Placed layout: the six SRAMs along the north edge, the units coloured by module](runs/place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the hand-off views and what
the top level provides are in [doc/integration.rst](doc/integration.rst), the
review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the state of the release
is in [doc/release.rst](doc/release.rst).

## Status

Release 1.2 is the signed-off release, declared on commit e45367f. On that
commit `make signoff` ran every one of its 17 steps to a pass, its sign-off
run ending `SIGNOFF PASS loupe_awb: 29 passed`, and `signoff run
signoff/loupe_awb.toml --release` on the same build ended `SIGNOFF PASS loupe_awb: 29 passed`.
Later commits hold records and documents, and commit 4946a64 adds a case
to the bench's `commit` run; none changes the RTL, the constraints or the
flow, so the release's build and its figures stand. On commit 4946a64
`signoff run signoff/loupe_awb.toml --only
lock,design,bench,coverage,mutants` passed all five checks, and
`tests/run_bench_k.sh` passed all ten runs at K = 2, 3 and 4. Releases 1.0
(commit 181eb0a) and 1.1 (commit e062c7b) stay as they were declared.

Release 1.2's build ran from an empty folder on a clean checkout, on a
machine that held no database of an earlier build: `make route` on commit
19bb3ba built every stage through detailed routing, and `make signoff` went
on in the same folder with this release's commits, which change no input of
a stage before the ECO, so those stages kept their databases. The ECO ran
three times and the marker repair three times in that folder; the figures
come from the last run of each. The run record is
[runs/11_release_1_2.rst](runs/11_release_1_2.rst) and the release note
[doc/release.rst](doc/release.rst).

Figures come from `make signoff` on commit e45367f on that build:
synthesis, placement, clock trees and global routing at 8 threads, detailed
routing at 12, ECO, marker repair, final stages and views at 8.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 850 Mpix/s | 850.0 Mpix/s | bench `workload`, sign-off run, e45367f |
| Latency | at most 32 cycles | 31 cycles | bench `workload`, sign-off run, e45367f |
| Output bit-exact with the model | every pixel | all ten runs pass at K = 2; K = 3 and 4 pass in CI | sign-off `bench`, `tests/run_bench_k.sh`, 4946a64 |
| Coverage | 90% lines and branches | 99.9% lines, 98.5% branches | sign-off `coverage`, 4946a64, in CI |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off `mutants`, 4946a64 |
| Placed cells | about 50,000 | 53,357 after routing (48,868 synthesized) | sign-off `size`, e45367f |
| Die area | at most 21,246 um2 | 21,245.8 um2 | sign-off `goals`, e45367f |
| Setup at 850 MHz, SS, 5% OCV | no negative slack | +6.8 ps, extracted, every mode met | sign-off `slack`, e45367f |
| Hold at SS, TT and FF | no negative slack | +5.4 ps (func and shift at FF); shift +7.9 ps at SS, +7.3 ps at TT | sign-off `slack`, e45367f |
| Slew, capacitance, fanout | within limits | worst slew 276 ps at SS (limit 320), worst capacitance 16.64 fF (limit 23.04) | sign-off `electrical`, e45367f |
| Clock-pin slew at TT | at most 60 ps | 40.3 ps | sign-off `clocks`, e45367f |
| Port skew at SS | at most 58.8 ps (clk) | 51.8 ps (clk), 5.0 ps (axi_clk) | sign-off `clocks`, e45367f |
| Horizontal loop slack | reported, no exception | +283 ps at SS with the sign-off parasitics | `scripts/loop_slack.tcl`, e45367f |
| Clock trees within 30 ps | means within 30 ps | axi_clk mean 11.1 ps ahead of clk at SS; clk skew 134.2 ps, axi_clk 10.7 ps | `scripts/check_clock_trees.tcl`, e45367f |
| SLVT share | at most 32% | 16.1% of 53,357 cells | `scripts/check_floorplan.tcl`, e45367f |
| Starting utilization | 53% | 53.01% | `scripts/check_floorplan.tcl` |
| Outline | 3:2 rectangle | 178.518 x 119.012 um | `scripts/check_floorplan.tcl` |
| Scan chains | 24 chains within one flop | 24 chains of 288 to 289, reordered by clock leaf; shift passes through all on the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh`, e45367f |
| Reserved M7 tracks | no block wire on them | none on the 930 reserved tracks; abstract clean with all 4,183 block M7 shapes covered | `scripts/check_reserved_tracks.tcl`, `scripts/check_abstract.py`, e45367f |
| Unknown control outputs after reset | none | none on the final netlist | `scripts/xsim.sh`, e45367f |
| Routing, DRC, LVS | clean | routing (0 router markers by sign-off's check), DRC on the run's 44 of 216 windows and on two seeded draws (seeds 15, 16; 92 distinct windows in all), and LVS pass | sign-off `routing`, `drc`, `lvs`, e45367f |
| Router markers, own check | no real or unclear marker, held to the deck and the technology LEF | 558 markers on the final database: 0 real, 505 not in the GDS in that form, 53 meeting the deck and the LEF | `scripts/check_markers.sh`, e45367f |
| Timing views against the block | every port within 2 ps at SS and FF | all 1,176 comparisons at SS and at FF within 2.0 ps; two-instance rehearsal: 342 boundary registers within 0.86 ps at both corners, 30 with no path | `make check-views`, `scripts/rehearse_top.sh`, e45367f |
| Static IR drop | at most 3% per rail | VDD 2.04%, VSS 1.71% | sign-off `ir`, e45367f |
| Power, workload | reported | 37.2 mW (the SRAMs' share an estimate) | sign-off `power`, e45367f |

Closed: the specification, interface, integration notes and review table;
the reference model; the complete RTL, frozen; the testbench with coverage
and mutants, in CI; the constraints of both modes; the flow from synthesis
to GDS with scan stitching and reordering, clock trees, routing, an ECO that
adds cells and reroutes only what it changed, a repair of the router's real
markers, and the hand-off views (`make views`) with a real abstract and a
max and a min Liberty view per corner; the project's own checks, each shown
to fail on a broken input, the router-marker classification among them on
a gap that meets the deck and not the technology LEF; CI (17 steps, 836 s
on a clean checkout of commit c6e57f3 with an empty home folder, at the
lowest priority; the later commit changes only this file); sign-off;
releases 1.0, 1.1 and 1.2.

Open: no sign-off item. Not done for release 1.2: one uninterrupted run of
`make signoff` from an empty folder (the stages through detailed routing
came from `make route` in the same folder, and the ECO and the repair ran
again there after fixes, as above), and DRC on the 124 of the die's 216
windows that no draw reached (the sign-off run and two seeded draws, 15 and
16, covered 92 distinct windows, all clean). Known limits, none of
which the sign-off command judges: the SRAM models are typical-only, so
their timing at SS and FF and their power are estimates; the views are
measured with an ideal edge at the clock ports; the classification of the
router's markers is the project's own analysis of the GDS with the rule
values of the deck and of the technology LEF, not a run of the deck or of
sign-off's checker on those places, and it checks the LEF's metal rules
only (a cut-layer marker that meets the deck counts as unclear); the repair
of this build converged at the sixth and last attempt that its route allows.

### Release 1.2

The changes since 1.1:

- The router-marker classification holds the GDS to the technology LEF's
  rules as well as the deck's (width, spacing with its table, area,
  end-of-line spacing and keep-out, corner spacing), since sign-off's
  routing check applies the LEF; the ECO route lets a new marker stand only
  where the GDS does not have it in that form, as the repair stage does;
  the final marker check uses the same classification
  (specification, sections Routed-design ECO and Router-marker repair).
- A keep-out that the router runs its wire into is dropped, and the held
  nets of the marker that made it are freed.
- The repair stage reads escaped net names in marker sources.
- New self-test `tests/checks/markers_lef_selftest.sh`, in CI and in `make
  signoff`: the classification of release 1.1 passes its corner-spacing gap
  of 26 nm on M4, and this one fails it.
- The specification and the interface correct the stated accuracy of the
  logarithm and the effect of a GRID write that `rst_n` meets after its
  hand-over, and state six rules they had left open.

The stages of the release build took, at the thread counts that the
Makefile pins (run record, section Build from an empty folder):

| Stage | Threads | Time |
| --- | --- | --- |
| synthesis | 1 (Yosys) | 1 min 15 s |
| floorplan, power grid, scan flops | 8 | 58 s |
| placement | 8 | 7 min 10 s |
| clock trees, both modes | 8 | 4 min 50 s |
| global routing, both modes | 8 | 7 min 53 s |
| detailed routing | 12 | 1 h 24 min 45 s |
| ECO (third run, commit e45367f) | 8 | 16 min 54 s |
| marker repair (commit e45367f) | 8 | 31 min 7 s |
| final database, GDS, picture | 8 | under a minute |
| views | four sessions side by side | 3 min 56 s |
| sign-off run | see the run record | 8 min 24 s |
| own checks | see the run record | 8 min 27 s |

This machine is faster than release 1.1's, so the times are not comparable
with its table below.

### Release 1.1

The changes since 1.0:

- The Liberty views come as a max and a min view for each corner, so that a
  top-level timer takes the longest paths for setup and the shortest for
  hold. Every table is measured on the block: output arcs and transitions
  over a load axis that starts at the port's wire, input arcs over the pin's
  transition, and input capacitance ranges (integration notes, section
  Views).
- `make check-views` compares every port with the block's own timing at
  both corners, and `scripts/rehearse_top.sh` times a test top with two
  instances of the block once with the views and once flat. Both, with their
  self-tests, are steps of `make signoff`.
- The Makefile pins the thread counts (12 for detailed routing, 8 for the
  rest), so that the environment cannot change the build.
- The ECO route classifies the router's new markers against a GDS of the
  block and reroutes only the real ones, up to six times (specification,
  section Routed-design ECO).
- A new stage, `make repair`, runs the router's checker over the ECO's
  database, classifies each marker against the GDS, and reroutes the nets of
  the real ones (specification, section Router-marker repair). `make
  signoff` runs the same checker and classification over the final database
  (`scripts/check_markers.sh`) with its self-test.
- The floorplan check checks each SRAM's x position and its pins on the M4
  tracks, the exact channel widths and where every blockage lies, as the
  specification's floorplan now gives them.

The stages of the release build took, at the thread counts that the
Makefile pins (run record, section Build from an empty folder):

| Stage | Threads | Time |
| --- | --- | --- |
| synthesis | 1 (Yosys) | 2 min 14 s |
| floorplan, power grid, scan flops | 8 | 1 min 28 s |
| placement | 8 | 10 min 55 s |
| clock trees, both modes | 8 | 8 min 43 s |
| global routing, both modes | 8 | 15 min 24 s |
| detailed routing | 12 | 3 h 56 min 42 s |
| ECO (second run, commit cafd81c) | 8 | 57 min 47 s |
| marker repair (commit 572ae65) | 8 | 1 h 16 min 13 s |
| final database, GDS, picture | 8 | under a minute |
| views | four sessions side by side | 11 min 19 s |
| sign-off run and own checks | see the run record | 38 min and about 20 min, with the release run beside them |

Detailed routing ran beside other work at times (run record), and the ECO's
first run, which stopped after 65 minutes, is not in the table.

RTL freeze: the RTL is frozen with the content of commit cf6b642, and the
outline with it: a die of 178.518 x 119.012 um (21,246 um2) with a core of
174.150 x 112.320 um (specification, section Floorplan).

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
reset synchronizers, output clock gate and 24 chains, but no SRAMs. The
floorplan check's utilization, outline, pin, macro, channel and keep-out
items are shown failing on 13 broken copies of the placed block
(`tests/checks/floorplan_selftest.sh`), among them an SRAM pair moved by one
site, an SRAM off the M4 tracks, a narrowed channel and a moved soft
blockage. Each copy breaks one rule, and the check must pass the unbroken
block, fail that item alone and exit 1. The four-state run is shown failing on broken
copies of the RTL and of the placed netlist. CI ends with a line `N passed, N
failed`. On a clean checkout of commit f61bd70 with an empty home folder,
`.ci/run` passed all 17 steps in 1,014 s, run at the lowest CPU priority. The router-marker classification is shown failing on a
generated corner-spacing gap on M4 that meets the deck and not the
technology LEF (`tests/checks/markers_lef_selftest.sh`). The clock-tree
stage and the trees' balance check run only in `make signoff`, on the routed
and extracted layout.

The whole build and sign-off is

    make signoff

which builds to GDS (`make final`), writes the hand-off views (`make
views`), runs `signoff run signoff/loupe_awb.toml` with every check in both
modes at every corner, and then the own checks on the same layout: loop
slack with the extracted parasitics, floorplan and chains, reserved M7
tracks, clock trees, the abstract and its self-test, scan shift, the
four-state run, and, beside them in the background, `make check-views`, the
Liberty self-test, the two-instance top-level rehearsal and the router's
checker over the final database with the classification of its markers
against the final GDS (`scripts/check_markers.sh`), then the self-tests of
the rehearsal and of the classification. It accepts only `SIGNOFF PASS`. `make check-selftest`
runs every own check on a broken input.

Flow stages, each with a database in `build/flow/`:

| target | script | output |
| --- | --- | --- |
| `make synth` | `flow/synth.tcl` (Yosys) | `synth.v`, cell counts |
| `make floorplan` | `flow/floorplan.tcl` | `2_floorplan.odb` |
| `make pdn` | `flow/pdn.tcl` | `3_pdn.odb` |
| `make scan` | `flow/scan.tcl` | `4_scan.odb` (scan flops) |
| `make place` | `flow/place.tcl`, `flow/stitch.tcl` | `5_place.odb`, `5_place.v`, `reports/scan_chains.txt`, `place.png` |
| `make cts` | `flow/cts.tcl`, `flow/trees.tcl`, `flow/restitch.tcl`, `flow/hold.tcl` | `6_cts_func.odb`, `6_cts.odb` (after the shift-mode hold repair), `reports/scan_chains_cts.txt` |
| `make grt` | `flow/grt.tcl`, `flow/trees.tcl`, `flow/hold.tcl` | `7_grt_func.odb`, `7_grt.odb` (after the shift-mode hold repair) |
| `make route` | `flow/route.tcl` | `8_1_droute.odb`, `8_route.odb` (filled) |
| `make eco` | `flow/eco.tcl` | `9_eco.odb` |
| `make repair` | `flow/repair.tcl`, `scripts/router_markers.tcl`, `scripts/router_markers.py` | `9_repair.odb`, `reports/9_repair.rpt`, `repair/markers.csv` (the router's markers on the ECO database by class) |
| `make final` | `flow/final.tcl`, `flow/gds.py`, `flow/route_image.py` | `final.odb`, `final.def`, `final.v`, `final.gds`, `route.png` |
| `make views` | `flow/views.tcl`, `flow/liberty_arcs.tcl`, `flow/abstract.tcl` | `views/`: GDS, abstract LEF, netlist, SPEF, SDC of both modes, `loupe_awb_ss.lib` and `loupe_awb_ss_min.lib`, `loupe_awb_ff.lib` and `loupe_awb_ff_min.lib`; `make check-views` compares the Liberty views with the block's own timing, and `scripts/rehearse_top.sh` times a two-instance test top with them |

The Makefile pins the thread counts: 12 for detailed routing and 8 for every
other stage. They override the environment, and only `make THREADS=n` or
`make ROUTE_THREADS=n` on the command line changes them. A run does not
always repeat exactly even at the same thread count: placement of the same
scan database at 8 threads gave 49,780 cells in the release build and
49,773 in a CI run, and the build of release 1.1 differs in detail from that
of 1.0 (`runs/10_release_1_1.rst`). The stage times of the release build are
given under Status, section Release 1.2. A stage reruns only when the content of its inputs
changes. Keep `build/` as a link to a folder outside the checkout.
`ECO_ROUNDS` (2 by default) sets the most repair rounds of the ECO that add
cells and reroute; a round runs only while something is left to repair, and
one round took about 25 minutes at 8 threads in the rebuild of release 1.0
(`runs/09_rebuild.rst`), 58 minutes in the build of release 1.1, whose
route needed four attempts (`runs/10_release_1_1.rst`), and 17 minutes on
the faster machine of release 1.2 (`runs/11_release_1_2.rst`).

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
| `doc/` | specification, interface, integration notes, review table and release note |
