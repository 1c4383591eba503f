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

The design is not signed off, and release 1.0 has not been declared. The
closure build ran from the power grid to GDS and through `make signoff`
with the flow of commit 31299df ([runs/08_closure.rst](runs/08_closure.rst)).
The sign-off command ends `SIGNOFF OPEN`: 25 checks pass, among them static
drop, routing, DRC, LVS, equivalence, gate simulation, crossings, SDC and
exceptions, and three stay open. A fourth item, in DRC, was found outside
the windows that the run's deck sampled:

| Open item | Figure | Cause |
| --- | --- | --- |
| Hold | shift SS -16.2 ps (2 endpoints), TT -8.2 ps, FF -6.5 ps (3); func FF -0.4 ps (1) | scan inputs of two chains, left at +10 ps by the global-route estimate; one AXI write-data path with no SLVT cell left to swap; the ECO cannot yet add cells |
| Clock-pin slew at TT | 113.6 ps on 56 of 6,932 pins (limit 60) | the `u_smooth_v` slot0 and slot1 gated branches, whose nets the tree stage's split skipped because they also carry dummy loads; fixed in commit 9411bb7, not yet built |
| Signal slew and capacitance | 20 pins up to 393 ps at SS (limit 320); 1 pin at 23.69 fF (limit 23.04) | five nets where one INVx1 drives five gates over 111 um, under the limit by global-route estimate; the ECO cannot yet add buffers |
| DRC beyond the sampled windows | V7.M7.EN.1, 4 to 8 markers in each of four further draws of the deck's windows | M7 straps ended flush with the via arrays of the outermost M8 straps; the power grid stage now runs them to the die's edges, not yet built |

The first three stand in [signoff/pending](signoff/pending), so `make
signoff`, which accepts only `SIGNOFF PASS`, fails. The DRC item is not
there, because the sign-off run's own draw of windows passes; four further
draws found it (runs/08_closure.rst). Setup is met in every mode and corner.
The own checks pass: loop slack, floorplan and chains, reserved tracks,
clock trees, scan shift and the four-state run. The abstract check failed in
that run on one router patch beyond its obstruction; the abstract of commit
a30c481 passes on the same database.

RTL freeze: the RTL is frozen with the content of commit cf6b642, and the
outline with it: a die of 178.518 x 119.012 um (21,246 um2) with a core of
174.150 x 112.320 um (specification, section Floorplan).

Figures come from the closure build: placement, clock tree and global
routing at 8 threads, detailed routing at 10, ECO, final stages and views at
8, with the flow of commit 31299df, and from its sign-off run. Commit
9411bb7 changes the clock tree stage after that build.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 850 Mpix/s | 850.0 Mpix/s | bench `workload`, sign-off run, 31299df |
| Latency | at most 32 cycles | 31 cycles | bench `workload`, sign-off run, 31299df |
| Output bit-exact with the model | every pixel | all ten runs pass at K = 2; K = 3 and 4 pass in CI | sign-off `bench`, `tests/run_bench_k.sh` |
| Coverage | 90% lines and branches | 99.9% lines, 98.5% branches | sign-off `coverage`, 31299df, in CI |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off `mutants`, 31299df |
| Placed cells | about 50,000 | 52,967 after routing (48,868 synthesized) | sign-off `size`, 31299df |
| Die area | at most 21,246 um2 | 21,245.8 um2 | sign-off `goals`, 31299df |
| Setup at 850 MHz, SS, 5% OCV | no negative slack | +10.1 ps, extracted, every mode met | sign-off `slack`, 31299df |
| Hold at SS, TT and FF | no negative slack | func FF -0.4 ps (1 endpoint); shift SS -16.2 ps (2), TT -8.2 ps, FF -6.5 ps (3) | sign-off `slack`, 31299df, open |
| Slew, capacitance, fanout | within limits | 20 pins over 320 ps at SS (worst 393 ps); 1 pin over its capacitance limit | sign-off `electrical`, 31299df, open |
| Clock-pin slew at TT | at most 60 ps | 113.6 ps on 56 of 6,932 pins | sign-off `clocks`, 31299df, open |
| Horizontal loop slack | reported, no exception | +279 ps at SS with the sign-off parasitics | `scripts/loop_slack.tcl`, 31299df |
| Clock trees within 30 ps | means within 30 ps | axi_clk mean 4.3 ps ahead of clk at SS; clk skew 136.7 ps, axi_clk 11.1 ps | `scripts/check_clock_trees.tcl`, 31299df |
| SLVT share | at most 32% | 16.2% of 52,967 cells | `scripts/check_floorplan.tcl`, 31299df |
| Starting utilization | 53% | 53.01% | `scripts/check_floorplan.tcl` |
| Outline | 3:2 rectangle | 178.518 x 119.012 um | `scripts/check_floorplan.tcl` |
| Scan chains | 24 chains within one flop | 24 chains of 288 to 289, reordered by clock leaf; shift passes through all on the final netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh`, 31299df |
| Reserved M7 tracks | no block wire on them | none on the 930 reserved tracks; abstract clean with all 3,840 block M7 shapes covered | `scripts/check_reserved_tracks.tcl`, 31299df; `scripts/check_abstract.py`, a30c481 |
| Unknown control outputs after reset | none | none on the final netlist | `scripts/xsim.sh`, 31299df |
| Routing, DRC, LVS | clean | routing and LVS pass; DRC passes on the run's 44 of 216 windows and fails V7.M7.EN.1 in four further draws (125 distinct windows in all) | sign-off `routing`, `drc`, `lvs`, `drc --seed 11` to `14`, 31299df, open |
| Static IR drop | at most 3% per rail | VDD 2.03%, VSS 1.71% | sign-off `ir`, 31299df |
| Power, workload | reported | 37.0 mW (21.3 mW in the SRAMs, an estimate) | sign-off `power`, 31299df |

Closed: the specification, interface, integration notes and review table;
the reference model; the complete RTL, frozen; the testbench with coverage
and mutants, in CI; the constraints of both modes; the flow from synthesis
to GDS with scan stitching and reordering, clock trees, routing, an ECO that
trims the AXI tree and repairs hold by Vt swaps, and the hand-off views
(`make views`) with a real abstract; the project's own checks, each shown to
fail on a broken input; CI in about 17 minutes. Open: the four items above,
an ECO that adds cells (it now reroutes only the nets it touches, but each
router pass walks the whole die and the router finds violations on the
read-back database that sign-off does not), and release 1.0.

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
items are shown failing on eight broken copies of the placed block
(`tests/checks/floorplan_selftest.sh`). Each copy breaks one rule, and the
check must pass the unbroken block, fail that item alone and exit 1. The four-state run is shown failing on broken
copies of the RTL and of the placed netlist. CI ends with a line `N passed, N
failed` and took 1,017 s at 4 threads on a clean checkout of commit 2ad8732
(`.ci/run` with an empty home folder). The clock-tree
stage and the trees' balance check run only in `make signoff`, on the routed
and extracted layout.

The whole build and sign-off is

    make signoff

which builds to GDS (`make final`), writes the hand-off views (`make
views`), runs `signoff run signoff/loupe_awb.toml` with every check in both
modes at every corner, and then the own checks on the same layout: loop slack with the extracted
parasitics, floorplan and chains, reserved M7 tracks, clock trees, the
abstract and its self-test, scan shift and the four-state run. It accepts only `SIGNOFF
PASS`. `make check-selftest` runs every own check on a broken input.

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
| `make final` | `flow/final.tcl`, `flow/gds.py`, `flow/route_image.py` | `final.odb`, `final.def`, `final.v`, `final.gds`, `route.png` |
| `make views` | `flow/views.tcl`, `flow/abstract.tcl` | `views/`: GDS, abstract LEF, netlist, SPEF, SDC of both modes, `loupe_awb_ss.lib`, `loupe_awb_ff.lib`; `make check-views` compares the Liberty views with the block's own timing |

A run repeats exactly only at the same thread count, and the figures above
come from the thread counts given under Status. Detailed routing took 2 h 50 min
at 10 threads on this machine, and a whole build from an empty folder about
four hours. A stage reruns only when the content of its inputs changes. Keep
`build/` as a link to a folder outside the checkout. `ECO_ROUNDS` sets the
ECO's repair rounds that add cells and reroute; it is 0 until a round can
finish on this design (`runs/08_closure.rst`).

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
