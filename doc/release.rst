Loupe-AWB release notes
=======================

Since release 1.2
-----------------

Commit 4946a64 adds a case to the bench's ``commit`` run: frames of one
16-pixel row back to back, whose later frame starts enter the interpolator
while the commit is still pending and must not swap the banks again. It
changes no RTL, constraint or flow input, so the release's build and
figures stand. On that commit ``signoff run signoff/loupe_awb.toml --only
lock,design,bench,coverage,mutants`` passed its five checks (bench 14 of
14 items, 99.9% lines and 98.5% branches, mutants 30 of 30 and 20 of 20 in
control logic), and ``tests/run_bench_k.sh`` passed all ten runs at K = 2,
3 and 4.

Release 1.2
-----------

Release 1.2 is commit e45367f. On that commit ``make signoff`` ran all
17 of its steps to a pass, among them the sign-off run, ``SIGNOFF PASS
loupe_awb: 29 passed``, and the router-marker check over the final
database held to the deck and the technology LEF; ``signoff run
signoff/loupe_awb.toml --release`` on the same build ended ``SIGNOFF PASS
loupe_awb: 29 passed``.

Its build ran from an empty folder on a clean checkout, on a machine with no
database of an earlier build (``runs/11_release_1_2.rst``): ``make route``
on commit 19bb3ba built every stage through detailed routing, and ``make
signoff`` went on in the same folder with the commits of this release,
which change no input of a stage before the ECO, so those stages kept their
databases. The ECO and the repair stage each ran three times in that
folder; the figures come from the last run of each, and the record gives
every run.

=========================  ==================================================
Item                       State
=========================  ==================================================
RTL                        frozen at commit cf6b642, K = 2 (as 1.0)
Outline                    178.518 x 119.012 um die, six SRAMs on the north
                           edge
Function                   bit-exact with the model, 850 Mpix/s, 31 cycles
                           of latency, 99.9% line and 98.5% branch coverage
Setup                      met in every mode and corner, +6.8 ps at SS
Hold                       met in every mode and corner, +5.4 ps at FF
Slew and capacitance       within limits; clock pins 40.3 ps at TT
Static drop                VDD 2.04%, VSS 1.71% with the feed model of the
                           integration notes
Routing, LVS               clean
DRC                        clean on the run's 44 windows and in two seeded
                           draws, 92 distinct windows of 216
Router markers             none real by the project's classification, held
                           to the deck and the technology LEF
Power                      37.2 mW on the sustained workload
Hand-off views             GDS, abstract LEF, netlist, SPEF, SDC of both
                           modes, and a max and a min Liberty view at SS and
                           at FF
=========================  ==================================================

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The classification of the router's markers holds the GDS to the
  technology LEF's rules as well as the deck's: width, spacing with the
  spacing table, area, end-of-line spacing, end-of-line keep-out and corner
  spacing. A marker meets the rules only where both pass, since sign-off's
  routing check applies the LEF, which asks 40 nm from corner to corner on
  M4 where the deck's checks pass any gap between wires on adjacent tracks.
- The ECO route lets a new marker stand only where the GDS does not have it
  in that form, as the repair stage does.
- A keep-out that the router runs its wire into is dropped and the held
  nets of its marker freed, so that the ECO route and the repair stage do
  not repeat the same blocked route.
- The repair stage reads marker sources with escaped net names.
- ``tests/checks/markers_lef_selftest.sh`` gives the classification a
  corner-spacing gap that meets the deck and not the LEF; it runs in CI and
  in ``make signoff``.
- The specification and the interface state the logarithm's accuracy, the
  effect of a GRID write that ``rst_n`` meets after its hand-over, and six
  rules they had left open. The RTL, the constraints and the flow stages
  before the ECO are those of 1.1.

What is still open
~~~~~~~~~~~~~~~~~~

- No single run of ``make signoff`` went from the empty folder to the end:
  the stages through detailed routing came from ``make route`` in the same
  folder, and the ECO and the repair stage ran again after fixes.
- The repair stage's route converged at the sixth and last attempt that it
  allows on this build.
- DRC on the 124 windows of 216 that neither the sign-off run nor the two
  seeded draws reached.
- The views are measured with an ideal edge at the clock ports, and the
  SRAMs' timing at SS and FF is an estimate from their typical model.
- The classification of the router's markers is the project's own analysis
  of the GDS around each marker with the rule values of the deck and of the
  technology LEF's metal rules, not a run of the deck or of sign-off's
  checker on those places.

Release 1.1
-----------

Release 1.1 is commit e062c7b. On commit 572ae65, ``make signoff`` in the
release build's folder ran the sign-off command to ``SIGNOFF PASS
loupe_awb: 28 passed``, and ``signoff run signoff/loupe_awb.toml
--release`` ended ``SIGNOFF PASS loupe_awb: 29 passed``. Sixteen of the 17
steps of ``make signoff`` passed, among them ``make check-views``, the
two-instance rehearsal and the router-marker check over the final database;
the rehearsal's self-test failed, because it counted registers with no
path as setup differences. Commit e062c7b corrects the count, and the
self-test then passed alone on the same build.

Its build ran from an empty folder on a clean checkout of commit 4bf60b1
with ``make signoff`` (``runs/10_release_1_1.rst``). Every stage through
detailed routing finished there; the ECO then stopped on one router marker.
With the ECO route fixed (commit cafd81c) and a new stage that repairs the
router's real markers (commit 572ae65), ``make signoff`` went on in the same
folder from the ECO. The stages before the ECO kept their databases, since
none of their inputs changed; so the release rests on one build, but not on
one uninterrupted run of ``make signoff`` from an empty folder.

=========================  ==================================================
Item                       State
=========================  ==================================================
RTL                        frozen at commit cf6b642, K = 2 (as 1.0)
Outline                    178.518 x 119.012 um die, six SRAMs on the north
                           edge
Function                   bit-exact with the model, 850 Mpix/s, 31 cycles
                           of latency, 99.9% line and 98.5% branch coverage
Setup                      met in every mode and corner, +6.8 ps at SS
Hold                       met in every mode and corner, +5.3 ps at FF
Slew and capacitance       within limits; clock pins 39.3 ps at TT
Static drop                VDD 2.05%, VSS 1.71% with the feed model of the
                           integration notes
Routing, LVS               clean
DRC                        clean on the run's 44 windows
Router markers             none real by the project's classification
Power                      37.1 mW on the sustained workload
Hand-off views             GDS, abstract LEF, netlist, SPEF, SDC of both
                           modes, and a max and a min Liberty view at SS and
                           at FF
=========================  ==================================================

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- The Liberty views are a max and a min view for each corner. The max view's
  output arcs hold the longest paths and the min view's the shortest, so a
  timer that reads both times hold at the block's outputs (integration
  notes, section Views). Every table is measured on the block: the output
  arcs and transitions over a load axis that starts at the port's wire, the
  input arcs over the pin's transition, and the input pins' capacitance
  ranges.
- ``make check-views`` compares every port of the block with its own timing
  at both corners and is a step of ``make signoff``, with the Liberty
  self-test.
- ``scripts/rehearse_top.sh`` times a test top level with two instances of
  the block, with the views and flat, and is a step of ``make signoff``, with
  its self-test.
- The Makefile pins the thread counts (8 for every stage, 12 for detailed
  routing), so that no variable of the caller's environment changes the
  build.
- The ECO route classifies the router's new markers against a GDS of the
  block and reroutes the nets of the real ones around keep-outs, up to six
  times.
- A new stage between the ECO and the final database runs the router's
  checker over the die, classifies its markers against the GDS and reroutes
  the nets of the real ones; ``make signoff`` runs the checker and the
  classification again over the final database.
- The floorplan check checks each SRAM's x position, its pins on the M4
  tracks, the exact channel widths and the place of every hard and soft
  blockage, as the specification's floorplan now gives them.
- The RTL, the constraints and the flow stages through detailed routing are
  those of 1.0, except for comments in the ECO script. The build differs
  from 1.0's in detail from placement on (see the run record): two
  placements of the same scan database at 8 threads on this machine, in the
  release build and in a CI run, gave 49,780 and 49,773 cells, so the flow
  does not repeat exactly from placement on. The cause inside the placer
  was not looked into.

What is still open
~~~~~~~~~~~~~~~~~~

- No single run of ``make signoff`` went from the empty folder to the end;
  it resumed from the ECO after the ECO route was fixed. A whole run takes
  about eight hours on this machine.
- DRC on windows beyond the sign-off run's 44 of 216: two further draws
  were started on the release GDS and stopped unfinished.
- The views are measured with an ideal edge at the clock ports, and the
  SRAMs' timing at SS and FF is an estimate from their typical model.
- The classification of the router's markers is the project's own analysis
  of the GDS around each marker with the deck's rule values, not a run of
  the deck on those places.

Release 1.0
-----------

Release 1.0 is commit 181eb0a. On a clean working tree of that commit,
``make signoff`` ran end to end and ended ``SIGNOFF PASS loupe_awb: 28
passed`` with every own check passing, and ``signoff run
signoff/loupe_awb.toml --release`` ended ``SIGNOFF PASS loupe_awb: 29
passed``. The run record is ``runs/09_rebuild.rst``.

=========================  ==================================================
Item                       State
=========================  ==================================================
RTL                        frozen at commit cf6b642, K = 2
Outline                    178.518 x 119.012 um die, six SRAMs on the north
                           edge
Function                   bit-exact with the model, 850 Mpix/s, 31 cycles
                           of latency, 99.9% line and 98.5% branch coverage
Setup                      met in every mode and corner, +6.5 ps at SS
Hold                       met in every mode and corner, +5.4 ps at FF
Slew and capacitance       within limits; clock pins 40.3 ps at TT
Static drop                VDD 2.04%, VSS 1.71% with the feed model of the
                           integration notes
Routing, LVS               clean
DRC                        clean on the run's 44 windows and in four
                           further draws, 124 windows in all
Power                      37.2 mW on the sustained workload
Hand-off views             GDS, abstract LEF, netlist, SPEF, SDC of both
                           modes, SS and FF Liberty
=========================  ==================================================

What is in it
-------------

The RTL, the reference model and the bench with its test cases; the
constraints of the functional and shift modes; the flow from synthesis to
GDS (``make``), with scan reordering by clock leaf, split clock leaves,
a bounded reset tree, and an ECO stage that adds cells and reroutes only the
nets it changed; the hand-off views of ``make views``: GDS, abstract LEF,
netlist, SPEF, the SDC of both modes, and SS and FF Liberty; the
specification, interface, integration notes and review table.

What it rests on
----------------

The build is the rebuild of ``runs/09_rebuild.rst``: the flow of commit
412da7c from the power grid through detailed routing, and the ECO, final
stages and views of commit e548d59. Every later commit changes no input of
those stages, so ``make`` on the release commit reran none of them; the
stages were not rebuilt from an empty folder for the release.

The SRAM models are typical-only, so their timing at SS and FF and their
power are estimates (integration notes). The Liberty views carry no
minimum-delay arcs at the outputs, so you must time hold at the block's
outputs with the netlist and SPEF (integration notes, section Timing with
the Liberty views), and ``make check-views`` fails on those comparisons and
on ``pix_in_ready``, whose arcs are 4 to 5 ps early.
