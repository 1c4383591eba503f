Release 1.2: router markers held to the technology LEF
======================================================

Sign-off's routing check holds the wires to the technology LEF's rules,
which ask more than the deck in places: 40 nm from corner to corner on M4,
where the deck's checks pass any gap between wires on adjacent tracks. The
ECO route let a new marker stand where the GDS met the deck, the repair
stage's first pass rerouted only real and unclear markers, and the final
marker check passed markers that met the deck, so a gap of 24 to 40 nm on
M4 could pass every own check and fail sign-off at the end of the build. For
release 1.2 the classification (``scripts/router_markers.py``) lets a
marker meet the rules only where the technology LEF's rules pass the GDS at
its box as well as the deck's, and the ECO route lets a new marker stand
only where the GDS does not have it in that form, as the repair stage does.
The build ran from an empty folder on a new machine, with no database of an
earlier build.

Build from an empty folder
--------------------------

The checkout was a clean clone of commit 19bb3ba, with ``build`` linked to
a new, empty folder; the build cache of earlier sessions was not on this
machine. ``make route`` built every stage through detailed routing at the
thread counts that the Makefile pins. The checkout was then brought to the
commits of the classification (ef270ae, 758ff90) and of two fixes of the
repair stage and the ECO route (1e0062f, e45367f), none of which changes an
input of a stage before the ECO, and ``make signoff`` ran the ECO, the
repair stage, the final stage, the views, the sign-off run and the own
checks in the same folder. The ECO and the repair stage each ran three
times; the figures come from the last run of each (sections ECO and Repair
of the router's real markers). The stages ran as follows:

======================  ============  ==========
Stage                   Threads       Time
======================  ============  ==========
synthesis               1 (Yosys)     1 min 15 s
floorplan               8             8 s
power grid              8             42 s
scan flop swap          8             8 s
placement               8             7 min 10 s
clock trees, func       8             4 min 12 s
clock trees, shift      8             38 s
global routing, func    8             6 min 37 s
global routing, shift   8             1 min 16 s
detailed routing        12            1 h 24 min 45 s
ECO, e45367f            8             16 min 54 s
marker repair, e45367f  8             31 min 7 s
final database and GDS  8             4 s and the GDS stream
views                   4 at a time   3 min 56 s
======================  ============  ==========

This machine is faster than the one of release 1.1 (detailed routing 1 h
25 min against 3 h 57 min, CI 974 s against 2,252 s). A CI run at the
lowest priority shared it during placement and again during the ECO.

Detailed routing needed eight passes, with 14,936, 2,371, 1,689, 115, 5,
2, 2 and 0 violations at their ends. The first two counts are those of the
1.0 build, not of the 1.1 build (14,806 and 2,453): as the run record of
1.1 says, the flow does not repeat exactly from placement on.

ECO
---

The ECO ran on commit ef270ae, again on 758ff90, whose change to the
classification changed its inputs, and a third time on e45367f (section
Repair of the router's real markers). The three runs gave the same
figures::

    eco: before, worst setup -1.2 ps, worst hold -24.4 ps, 1 slew and capacitance violations,
      2 clock nets over 57 ps at their registers
    eco: round 1, 44 cells added, resized or moved, 82 nets to route again
    eco route: attempt 1 left 1 router markers, routing 2 nets again with 1 held nets freed
    eco route: 10 new markers on changed nets, 5 of them in the GDS, 0 markers that were there before
    eco route: attempt 2 left 5 markers, routing 5 nets again
    eco route: 0 new markers on changed nets, 0 of them in the GDS, 0 markers that were there before
    WIRES PASS 81 nets routed again, 1 untouched nets changed
    eco: after round 1, worst setup 6.5 ps, worst hold 5.4 ps, 0 slew and capacitance violations,
      0 clock nets over 57 ps at their registers

Of the ten new markers, five on one net were not in the GDS in that form,
four were corner-spacing breaks on M3 that the deck flags (M3.S.6, 18 nm),
and one was the case that this release is about: a Corner Spacing marker
on M4 between ``_02805_`` and ``eco_clock_14408`` at (52.078, 90.168) to
(52.081, 90.192), two wires on adjacent tracks whose corners are 24.2 nm
apart. The classification of commit 19bb3ba, run afterwards on the ECO's
check GDS and marker report, gives it ``meets-rule`` (``GDS meets the
deck``), so the ECO route of release 1.1 would have let it stand; the
classification of this release gives it ``real`` (``GDS meets the deck,
not the LEF``, by the LEF's corner spacing of 40 nm), and the second route
cleared it. The freed held net was ``net2073``, one of whose markers the
router itself reported.

Router markers on the detailed-routed database
----------------------------------------------

Before the ECO ran, the router's checker ran over the detailed-routed
database (24 tiles of 30 um, 295 s at 4 threads), and its 562 markers were
classified against a GDS streamed from it, by the classification of
commit 19bb3ba and by this release's:

=====================  ====  ==========  ===============  =======
Classification         Real  Not in GDS  Meets the rules  Unclear
=====================  ====  ==========  ===============  =======
19bb3ba (deck only)    9     500         53               0
ef270ae (deck, LEF)    34    500         28               0
758ff90 (deck, LEF)    9     500         53               0
=====================  ====  ==========  ===============  =======

The first version with the LEF (ef270ae) measured end-of-line spacing to
any shape in the region ahead of a line end. The 25 markers that it alone
found real were wires on the adjacent track running past a line end, a
layout that the router makes everywhere and that the LEF's rule does not
forbid: the router measures end-of-line spacing to edges that face the line
end. Commit 758ff90 measures it so; on this database its classification
then equals the deck's, and the M4 corner marker of the ECO stays real.

Repair of the router's real markers
-----------------------------------

The repair stage ran three times. On commit ef270ae it was stopped at its
start, when commit 758ff90 changed the classification. On 758ff90 it
stopped with FLW-0142 after classifying: marker 184 names the clock leaf
``clknet_1_0__leaf_u_weight.g_exp\[55\].entry_gclk``, and the stage read
the marker's sources as a Tcl list, which dropped the backslashes, so the
net was not found (commit 1e0062f splits them at spaces). On 1e0062f its
first pass routed the same nets again at six attempts, the most allowed,
and at the second and later ones the router left the same four markers of
its own on ``_42561_`` and ``_27475_``: shorts against two keep-outs on M2
that the first check had placed over the access to a pin, so the router ran
its wire into them every time. It was stopped at the sixth attempt. Commit
e45367f drops such a keep-out and frees the held nets of the marker that
made it; since the ECO route's script changed, the ECO ran again (16 min
54 s, the same figures as above).

The run that the release uses, on commit e45367f, took 31 min 7 s::

    markers: 567 markers in 24 tiles of 30 um in 201 s
    MARKERS FAIL 567 markers: 9 real, 505 not in GDS, 53 meet the deck and the LEF, 0 unclear
    eco route: 30 new markers on changed nets, 27 of them in the GDS, 0 markers that were there before
    eco route: attempt 1 left 27 markers, routing 8 nets again
    eco route: keep-out M2 72462 63610 72474 63632 blocks the router, dropped; its marker's nets: _42561_ _42865_
    eco route: keep-out M2 106590 30598 106602 30620 blocks the router, dropped; its marker's nets: _27475_ _28062_
    eco route: attempt 2 left 4 router markers, routing 4 nets again with 2 held nets freed
    eco route: 10 new markers on changed nets, 10 of them in the GDS, 0 markers that were there before
    eco route: attempt 3 left 10 markers, routing 5 nets again
    eco route: 3 new markers on changed nets, 3 of them in the GDS, 0 markers that were there before
    eco route: attempt 4 left 3 markers, routing 1 nets again
    eco route: 1 new markers on changed nets, 1 of them in the GDS, 0 markers that were there before
    eco route: attempt 5 left 1 markers, routing 1 nets again
    eco route: 0 new markers on changed nets, 0 of them in the GDS, 0 markers that were there before
    repair: detailed route, pass 1 took 1370.5 s
    repair: pass 1, 0 new markers along the rerouted nets, 0 in the GDS
    WIRES PASS 0 nets routed again, 12 untouched nets changed
    repair: 10 nets of 9 real and 0 unclear markers routed again, 2 held nets freed; wrote 9_repair.odb

The nine real markers are short stubs beside another net's via pad on M4
and M5 (M4.S.5, M5.S.5), at four places, each found by the deck alone. Of
the 27 markers that the first route left in the GDS, 26 were corner
breaks on M2 and M3 that the deck flags (M2.S.6, M3.S.6, 18 to 19.8 nm)
against held wires, and one was again an M4 corner-spacing marker at
24.2 nm between wires on adjacent tracks (``_42008_`` and ``_42561_`` at
(72.461, 63.720)), which only the LEF's rule finds; the classification of
release 1.1 would have let both M4 cases stand. The pass converged at its
sixth attempt, with no attempt to spare, and the twelve changed nets are the
ten marked nets and the two freed held ones (``_42865_``, ``_28062_``).

Sign-off
--------

``make signoff`` on commit e45367f ran its 17 steps, all passing, in
4,146 s: the build steps (ECO and repair, above, then the final stage) 2,899
s, the views 236 s, the sign-off run 504 s and the own checks 507 s. The
sign-off run ended::

    SIGNOFF PASS loupe_awb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +6.848 ps at SS (func), hold +5.435 ps at FF (func and shift),
shift hold +7.857 ps at SS and +7.262 ps at TT, worst slew 276 ps (limit
320), worst capacitance 16.64 fF (limit 23.04), clock-pin slew 40.3 ps at
TT, port skew of ``clk`` 51.8 ps at SS (limit 58.8), static drop VDD 2.04%
and VSS 1.71%, power 37.2 mW, 53,357 placed cells with 7,601.1 um2 of cell
area, 313,511 um of signal wire and 557,159 vias, 0 router markers by its
routing check and 0 DRC on its 44 windows. The release run, ``signoff run signoff/loupe_awb.toml --release --out
build/signoff-release`` on the same build, beside the own checks, ended
``SIGNOFF PASS loupe_awb: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.

The own checks on the same layout:

- Router markers over the final database (``scripts/check_markers.sh``,
  341 s beside the other checks)::

      MARKERS PASS 558 markers: 0 real, 505 not in GDS, 53 meet the deck and the LEF, 0 unclear

  The 53 that meet the rules are corner-spacing (M2 17, M3 17, M4 4, M6 1)
  and end-of-line keep-out markers (M2 2, M3 11, M6 1); sign-off's routing
  check reported none of the 558.
- The markers self-test moved a shape 6 nm at a marker that meets the rules
  and found it real, failed on an unreadable report and a missing GDS, and
  ran the LEF case: the 26 nm corner gap real, the 54 nm one meeting the
  rules (``selftest: PASS``).
- ``make check-views``: all 1,176 comparisons at SS and at FF within 2.0 ps.
  Two-instance rehearsal: 342 boundary registers agree within 0.86 ps at
  both corners, 30 have no path in either run; its self-test finds 148
  output registers that differ in hold with a view without shortest-path
  arcs.
- Loop slack +283 ps at SS; clock trees: ``clk`` skew 134.2 ps, ``axi_clk``
  10.7 ps, ``axi_clk`` mean 11.1 ps ahead of ``clk``; SLVT 16.1% of 53,357
  cells; 24 scan chains of 288 to 289 flops, shift passing through all on
  the final netlist; no block M7 shape on the 930 reserved tracks and all
  4,183 M7 shapes covered by the abstract; no unknown control output after
  reset on the final netlist.

The route picture of this build is ``runs/route.png``, and
``runs/signoff.csv`` holds the figures of a ``--record`` run on the same
build.

DRC draws
---------

Two seeded draws ran on the same GDS after the sign-off and release runs,
beside the ``--record`` run, ``signoff run signoff/loupe_awb.toml --only drc --seed N
-j 3 --out build/drc-seedN`` for seeds 15 and 16, side by side: each ran the
deck on 44 windows, clean (``PASS  drc  3 of 3 items passed``, 599 s and
604 s). ``scripts/drc_windows.py`` over the three drc folders::

    drc_windows: build/signoff/loupe_awb/drc: 44 windows, 44 cells, 44 not in the folders before, 44 distinct so far
    drc_windows: build/drc-seed15/drc: 44 windows, 44 cells, 26 not in the folders before, 70 distinct so far
    drc_windows: build/drc-seed16/drc: 44 windows, 44 cells, 22 not in the folders before, 92 distinct so far
    drc_windows: 92 distinct windows of 216 in 3 folders

What was not done
-----------------

- ``make signoff`` did not run uninterrupted from the empty folder: the
  stages through detailed routing came from ``make route`` on commit 19bb3ba
  in the same folder, and the ECO and the repair stage ran again after the
  fixes above.
- DRC on the 124 windows of 216 that no draw reached (section DRC draws).
- The repair's first pass converged at the sixth attempt, the last that the
  scratch route allows; a layout needing one more would stop the stage
  (FLW-0136). The scratch router still makes corner-spacing breaks on M2
  and M3 against held wires at each reroute (26 on the first route here).
- The LEF checks of the classification are the project's translation of the
  LEF's metal rules, measured on the GDS; cut-layer rules are not checked,
  and a cut-layer marker that meets the deck counts as unclear.
