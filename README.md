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

The design is not signed off. It has been built through detailed placement
only. Clock trees, routing, GDS and the sign-off run of every check are the
next stage of work.

Figures come from a clean checkout of commit 18a97c7 (RTL of cf6b642) run
through `make ci`, from the runs in [runs/](runs/README.rst), and for
coverage and mutants from commit 722e909, whose tests answer the two
mutants that survived at 18a97c7. Placement
figures are at SS with 5% OCV, ideal clocks and wires estimated from
placement.

| Target | Bar | Measured | Run |
| --- | --- | --- | --- |
| Throughput | at least 850 Mpix/s | 850.0 Mpix/s | bench `workload` |
| Latency | at most 32 cycles | 31 cycles | bench `workload` |
| Output bit-exact with the model | every pixel | all ten runs pass at K = 2, 3 and 4 | `signoff --only bench`, `tests/run_bench_k.sh` |
| Coverage | 90% lines and branches | 99.9% lines, 98.5% branches | `signoff --only coverage` at K = 2, commit 722e909 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `signoff --only mutants` at K = 2, commit 722e909 |
| Placed cells | about 50,000 | 49,660 at K = 2 | `runs/02_placement.rst` |
| Setup at 850 MHz, SS, placed | worst slack no worse than -59 ps | +34.8 ps, TNS 0 | `runs/02_placement.rst` |
| Horizontal loop slack | reported, no exception | +303 ps, placed | `scripts/loop_slack.tcl` |
| SLVT share | at most 32% | 17.1% | `runs/02_placement.rst` |
| Starting utilization | 53% | 53.01% | `scripts/check_floorplan.tcl` |
| Outline | 3:2 rectangle | 178.518 x 119.012 um | `scripts/check_floorplan.tcl` |
| Reserved M7 tracks | every third track free | 930 of 2,789 tracks obstructed before placement | `scripts/check_floorplan.tcl` |
| Setup and hold after the tree, both modes, both corners | no negative slack | not run | open |
| Static IR drop | at most 3% per rail | not run | open |
| DRC, LVS, antennas, routing | clean | not run | open |
| Scan chains | 24 balanced chains | flops swapped, chains not stitched | open |

Closed: the specification, interface and review table; the reference model;
the complete RTL at full size; the testbench with coverage and mutants; the
constraints of both modes; the flow through detailed placement with its
floorplan, grid and scan-swap stages, and its checks in CI. Open: scan
stitching, clock trees, routing, GDS, the hand-off views and the full
sign-off run. A global routing trial of the placed design had no overflow
but missed setup by 122 ps on the reset path to the pixel outputs
([runs/03_global_route_trial.rst](runs/03_global_route_trial.rst)), which
the routing stage must repair.

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's self-test; `signoff run signoff/loupe_awb.toml --only
lock,design,bench,coverage,mutants`; the bench at K = 3 and K = 4 from a copy
of the RTL (`tests/run_bench_k.sh`); the flow through detailed placement;
the floorplan and scan checks (`scripts/check_floorplan.tcl`); the
horizontal loop's setup slack (`scripts/loop_slack.tcl`); and `signoff run
--early` on the placed database. It ends with a line `N passed, N failed`.

Flow stages, each with a database in `build/flow/`:

| target | script | output |
| --- | --- | --- |
| `make synth` | `flow/synth.tcl` (Yosys) | `synth.v`, cell counts |
| `make floorplan` | `flow/floorplan.tcl` | `2_floorplan.odb` |
| `make pdn` | `flow/pdn.tcl` | `3_pdn.odb` |
| `make scan` | `flow/scan.tcl` | `4_scan.odb` |
| `make place` | `flow/place.tcl` | `5_place.odb`, `place.png` |

A stage reruns only when the content of its inputs changes. Keep `build/`
as a link to a folder outside the checkout.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every result), Yosys with its ABC, OpenROAD, Verilator,
KLayout, Python 3 and GNU make, with the ASAP7 platform of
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
