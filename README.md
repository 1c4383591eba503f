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

Release 1.0 is the signed-off release. Release 1.1 is in progress and not
signed off (see below).

The design is signed off. The rebuild ran from the power grid to GDS with
the flow of commits 412da7c (through detailed routing) and e548d59 (ECO,
final stages and views), and `make signoff` on commit 181eb0a ends
`SIGNOFF PASS` with every check passing and every own check passing
([runs/09_rebuild.rst](runs/09_rebuild.rst)). Release 1.0 is
declared on commit 181eb0a: `make signoff` ran end to end on a clean
working tree of that commit and `signoff run signoff/loupe_awb.toml
--release` then ended `SIGNOFF PASS loupe_awb: 29 passed`. Both reused the
stages' databases from the build folder, since no input of any stage
differs from the commits that built them; no stage was rebuilt from an
empty folder for the release ([doc/release.rst](doc/release.rst)).

The hold, clock-pin slew and signal slew items that the closure build left
open closed as follows. Input ports now keep 20 ps more hold margin in the
repairs before routing, and the last electrical repair on the global routes
keeps 20% of slew and 10% of capacitance in hand. The ECO stage now adds
cells: it reads the constraints on the extracted wires as sign-off does,
splits clock nets with slow edges, and routes only the nets it changed while
every other net is held as it was. Its one round on this build added 41
cells, routed 82 nets, and changed the wires of one untouched net, which the
router had to free. The specification gives the flow in its sections Timing
repair and Routed-design ECO.

Figures come from the sign-off run of commit 181eb0a on that build:
placement, clock tree and global routing at 8 threads, detailed routing at
12, ECO, final stages and views at 8.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 850 Mpix/s | 850.0 Mpix/s | bench `workload`, sign-off run, 181eb0a |
| Latency | at most 32 cycles | 31 cycles | bench `workload`, sign-off run, 181eb0a |
| Output bit-exact with the model | every pixel | all ten runs pass at K = 2; K = 3 and 4 pass in CI | sign-off `bench`, `tests/run_bench_k.sh` |
| Coverage | 90% lines and branches | 99.9% lines, 98.5% branches | sign-off `coverage`, 181eb0a, in CI |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off `mutants`, 181eb0a |
| Placed cells | about 50,000 | 53,357 after routing (48,868 synthesized) | `scripts/check_floorplan.tcl`, sign-off `size`, 181eb0a |
| Die area | at most 21,246 um2 | 21,245.8 um2 | sign-off `goals`, 181eb0a |
| Setup at 850 MHz, SS, 5% OCV | no negative slack | +6.5 ps, extracted, every mode met | sign-off `slack`, 181eb0a |
| Hold at SS, TT and FF | no negative slack | +5.4 ps (func FF), shift +7.7 ps at SS, +7.3 ps at TT | sign-off `slack`, 181eb0a |
| Slew, capacitance, fanout | within limits | worst slew 276 ps at SS (limit 320), worst capacitance 16.64 fF (limit 23.04) | sign-off `electrical`, 181eb0a |
| Clock-pin slew at TT | at most 60 ps | 40.3 ps | sign-off `clocks`, 181eb0a |
| Horizontal loop slack | reported, no exception | +283 ps at SS with the sign-off parasitics | `scripts/loop_slack.tcl`, 181eb0a |
| Clock trees within 30 ps | means within 30 ps | axi_clk mean 11.1 ps ahead of clk at SS; clk skew 134.3 ps, axi_clk 10.7 ps | `scripts/check_clock_trees.tcl`, 181eb0a |
| SLVT share | at most 32% | 16.1% of 53,357 cells | `scripts/check_floorplan.tcl`, 181eb0a |
| Starting utilization | 53% | 53.01% | `scripts/check_floorplan.tcl` |
| Outline | 3:2 rectangle | 178.518 x 119.012 um | `scripts/check_floorplan.tcl` |
| Scan chains | 24 chains within one flop | 24 chains of 288 to 289, reordered by clock leaf; shift passes through all on the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh`, 181eb0a |
| Reserved M7 tracks | no block wire on them | none on the 930 reserved tracks; abstract clean with all 4,166 block M7 shapes covered | `scripts/check_reserved_tracks.tcl`, `scripts/check_abstract.py`, 181eb0a |
| Unknown control outputs after reset | none | none on the final netlist | `scripts/xsim.sh`, 181eb0a |
| Routing, DRC, LVS | clean | routing, DRC on the run's 44 of 216 windows, and LVS pass; four further draws of the deck's windows (seeds 11 to 14, 124 distinct windows in all) pass too | sign-off `routing`, `drc`, `lvs`, `drc --seed 11` to `14`, 181eb0a |
| Static IR drop | at most 3% per rail | VDD 2.04%, VSS 1.71% | sign-off `ir`, 181eb0a |
| Power, workload | reported | 37.2 mW (the SRAMs' share an estimate) | sign-off `power`, 181eb0a |

Closed: the specification, interface, integration notes and review table;
the reference model; the complete RTL, frozen; the testbench with coverage
and mutants, in CI; the constraints of both modes; the flow from synthesis
to GDS with scan stitching and reordering, clock trees, routing, an ECO that
adds cells and reroutes only what it changed, and the hand-off views (`make
views`) with a real abstract; the project's own checks, each shown to fail
on a broken input; CI (16 steps, 2,368 s on commit 7ace169 at the lowest
priority beside a detailed route); sign-off; release 1.0.

Open: no sign-off item of release 1.0. Known limits of release 1.0, none
of which the sign-off command judges: its Liberty views have no
minimum-delay output arcs and `pix_in_ready`'s arcs are 4 to 5 ps early, so
its `make check-views` failed on those comparisons (integration notes); the
SRAM models are typical-only, so their timing at SS and FF and their power
are estimates. The floorplan check of release 1.0 did not check an SRAM's x
position or grid, accepted any channel up to 20 um and did not check where
the soft blockages lie; the check on main now does.

### Release 1.1, in progress

Release 1.1 has its changes on main but is not declared: its build from an
empty folder has not reached sign-off. The changes since 1.0 are these:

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
- The floorplan check checks each SRAM's x position and its pins on the M4
  tracks, the exact channel widths and where every blockage lies, as the
  specification's floorplan now gives them.

The build of release 1.1 ran from an empty build folder on a clean checkout
of commit 4bf60b1 (`make signoff`, [runs/10_release_1_1.rst](runs/10_release_1_1.rst)).
Synthesis, placement, the clock trees and global routing took 39 minutes,
and detailed routing 3 h 57 min at 12 threads, ending with 0 markers after
eight passes. The ECO stage then failed after 65 minutes: its first round
added, resized or moved 56 cells and routed 112, 13, 4 and 1 nets, and one
corner-spacing marker on M3 (a router patch 18.2 nm from another net's via
pad, where rule M3.S.6 asks for 20 nm) stayed through every reroute, so the
stage stopped with FLW-0136 and wrote no database. On the detailed-routed database, before the ECO, the views were
written with the flow of commit 7ace169 as `make views` does and checked:
`make check-views`'s check passed all 1,176 comparisons at SS and at FF
within 0.16 ps, and the two-instance rehearsal agreed within 0.93 ps at all
342 timed boundary registers at both corners. The final database, the sign-off
run, the own checks on it, the release run and the further DRC draws are
still to come. The build also differs in detail from that of 1.0 from
placement on, with the same stage inputs and thread counts, and a CI run
placed the same scan database differently again, so the flow does not
repeat exactly from placement on.

The router's own checker, run over the detailed-routed database before the
ECO, found 525 markers where the router had reported none. By the project's
analysis of the GDS around each one, 466 are not in the GDS in that form (a
via pad and its wire merge into one polygon there) and 53 meet every spacing
rule of the deck, but six at three places are real: a 9 to 11 nm stub of one
net's wire beside another net's via pad, which the deck's M4.S.5 and M5.S.5
flag. They are not repaired yet (run record, section Router markers).

Open for release 1.1: a fix for the ECO's stop, then the ECO, final
database and sign-off of its build,
`make signoff`'s own checks on it, the release run, the repair of the three
places above by a scripted ECO, the checker's run over the final database,
and further DRC draws.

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
failed`. On a clean checkout of commit 7ace169 with an empty home folder,
`.ci/run` passed all 16 steps in 2,368 s, run at the lowest CPU priority
beside a detailed route. The clock-tree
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
given under Status. A stage reruns only when the content of its inputs
changes. Keep `build/` as a link to a folder outside the checkout.
`ECO_ROUNDS` (2 by default) sets the most repair rounds of the ECO that add
cells and reroute; a round runs only while something is left to repair, and
one round took about 25 minutes at 8 threads on this design
(`runs/09_rebuild.rst`).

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
