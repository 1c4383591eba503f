Release 1.1: views with shortest-path arcs, built from an empty folder
=====================================================================

Release 1.0 was signed off on databases reused from the build cache, and its
Liberty views had one clock-to-output arc per output, from the longest path.
For release 1.1 the build ran from an empty folder on a clean checkout, and
the views gained a min view per corner with the shortest paths. The build's
ECO first stopped on one router marker; with the ECO route fixed, the build
went on from the routed database in the same folder, through a new stage
that repairs the router's real markers, to sign-off.

Build from an empty folder
--------------------------

The checkout was a clean clone of commit 4bf60b1, with ``build`` linked to a
new, empty folder, and ``make signoff`` ran there with the thread counts
that the Makefile now pins (8, and 12 for detailed routing). Its sign-off
script was stopped while detailed routing ran, so that the stage build could
go on alone and the views, the sign-off run and the own checks could later
run with the commits made meanwhile. After the ECO's stop (below), the same
checkout was brought to commit cafd81c, which changes no input of a stage
before the ECO: the stages through detailed routing kept their input
hashes, so ``make`` kept their databases and ran only the ECO again
("inputs of 9_eco changed"). At commit
bdf9577 ``make signoff`` then ran the new repair stage, the final stage, the
views, the sign-off run and the own checks in the same folder. The stages
ran as follows:

======================  ============  ==========
Stage                   Threads       Time
======================  ============  ==========
synthesis               1 (Yosys)     2 min 14 s
floorplan               8             13 s
power grid              8             1 min 2 s
scan flop swap          8             13 s
placement               8             10 min 55 s
clock trees, func       8             7 min 21 s
clock trees, shift      8             1 min 22 s
global routing, func    8             12 min 59 s
global routing, shift   8             2 min 25 s
detailed routing        12            3 h 56 min 42 s
ECO, 4bf60b1            8             stopped after 65 min (FLW-0136)
ECO, cafd81c            8             57 min 47 s
marker repair, 572ae65  8             1 h 16 min 13 s
final database and GDS  8             11 s and the GDS stream
views                   4 at a time   11 min 19 s
======================  ============  ==========

The build did not repeat 1.0's exactly, although the stage inputs and
thread counts were the same. From placement on it differed in detail:

=====================================  ============  ============
Figure                                 1.0           1.1
=====================================  ============  ============
links on one clock leaf before the     1,741         1,770
reorder, of 6,908
links on one clock leaf after it       6,070         6,070
AXI tree at its registers, target -50  -53.1 ps      -50.0 ps
hold buffers, tree, functional         1,336         1,284
hold buffers, tree, shift              41            26
hold buffers, global routes, func      93            129
hold buffers, global routes, shift     23            12
setup at global routing (estimate)     +8.5 ps       +5.8 ps
detailed routing, first two passes     14,936, 2,371 14,806, 2,453
=====================================  ============  ============

Detailed routing took 3 h 51 min in the router itself (4 h in all, with
the fill), against 1 h 45 min for 1.0, and needed eight passes, with 14,806,
2,453, 1,724, 85, 6, 2, 2 and 0 violations at their ends. Its peak memory was
23.2 GB. The passes were slower than those of 1.0 throughout, the first
alone taking 47 minutes. Other runs shared the machine at times, two CI runs
at the lowest priority and trials of the views at 4 threads, so the time is
not a clean figure for the router alone.

The ECO started on the routed database at 13:26 with the code of commit
4bf60b1. Before its first round it read::

    clock: AXI tree -2.3 ps from the core tree at its registers, target +0.0 ps
    eco: before, worst setup -12.1 ps, worst hold -26.6 ps, 9 slew and capacitance violations,
      1 clock nets over 57 ps at their registers
    eco: round 1, 56 cells added, resized or moved, 112 nets to route again
    eco route: 112 nets spliced, 0 without wires, 0 router markers
    eco route: attempt 1 left 20 markers, routing 13 nets again
    eco route: attempt 2 left 6 markers, routing 4 nets again

    eco route: Corner Spacing on M3 between _04677_ _25695_ at 73.0260 24.9040 73.0440 24.9070
    eco route: attempt 3 left 1 markers, routing 1 nets again
    [ERROR FLW-0136] The changed nets keep markers after three routes.

Each scratch route of the held design took about 10 minutes here. The stage
stopped at 14:31, after 65 minutes, and wrote no database. The one marker
left is real by the project's analysis of the GDS of the ECO's check
database: a router patch of ``_25695_`` on M3, (73.044, 24.893) to
(73.062, 24.904), has its corner 18.2 nm from a VIA23 pad of ``_04677_``,
where rule M3.S.6 asks for 20 nm corner to corner. The stage allowed three
reroutes of the nets that keep markers; each reroute cleared the markers it
aimed at and left new ones at new places (20, 6, 1), and the last one came
after the third.

ECO, second run
---------------

Two changes went into the ECO route. First, each new marker is classified
against a GDS streamed from the block (``scripts/router_markers.py``), and
only real or unclear ones are routed again, since the router's checker also
marks shapes that the GDS merges or that meet the deck. Second, up to six
reroutes are allowed, and each check after the first covers only the tiles
of the nets routed since the last one. A third idea, freeing the held net of
each marker so that the router routes both, was tried on a trial of the
repair stage (below) on the detailed-routed database, and diverged: 6
nets routed again gave 10 real markers against held nets, the 11 freed
neighbours plus 4 gave 19 new markers, because each freed net is laid anew over its
whole length. It was taken out again before the ECO ran (commit cafd81c).

The ECO then ran from 16:14 to 17:12 (57 min 47 s), with the same repair
before routing as in the first run::

    eco: before, worst setup -12.1 ps, worst hold -26.6 ps, 9 slew and capacitance violations,
      1 clock nets over 57 ps at their registers
    eco: round 1, 56 cells added, resized or moved, 112 nets to route again
    eco route: 20 new markers on changed nets, 16 of them real or unclear, 0 markers that were there before
    eco route: attempt 1 left 16 markers, routing 12 nets again
    eco route: 6 new markers on changed nets, 6 of them real or unclear, 0 markers that were there before
    eco route: attempt 2 left 6 markers, routing 4 nets again
    eco route: 1 new markers on changed nets, 1 of them real or unclear, 0 markers that were there before
    eco route: attempt 3 left 1 markers, routing 1 nets again
    eco route: 0 new markers on changed nets, 0 of them real or unclear, 0 markers that were there before
    eco: round 1, 0 held nets freed by the router's markers:
    eco: after round 1, worst setup 5.8 ps, worst hold 5.5 ps, 0 slew and capacitance violations,
      0 clock nets over 57 ps at their registers

Sixteen of the first twenty markers were real corner-spacing breaks on M3 or
M2 between a changed net and a held one (M3.S.6, 18 nm corner to corner
where the deck asks 20 nm); the four others, on one net beside an SRAM pin,
were not in the GDS in that form. The marker that stopped the first run
came up at attempt 3 again and was cleared at attempt 4. One round sufficed,
and no untouched net's wires changed.

Repair of the router's real markers
-----------------------------------

The new stage (``flow/repair.tcl``, ``make repair``) runs the router's
checker over the ECO database in 24 tiles of 30 um, streams it to GDS and
classifies the markers. On this build it found 524: 466 not in the GDS in
that form, 52 meeting the deck and 6 real, the same six at the same three
places as on the database before the ECO (section Router markers below).
Their six nets (``_27325_``, ``_27615_``, ``_41914_``, ``_41942_``,
``_23867_``, ``_23599_``) were routed again around a keep-out on each
marker.

Its first version (commit bdf9577) took 39 min 48 s: the routes left 10
new markers (9 real, again corner spacing against held nets), then 2, 1
and 0 real ones, and the comparison found only the six nets changed. The
one new marker that it let stand as meeting the deck failed sign-off's
routing check (section Sign-off). The stage of commit 572ae65, which the
release uses, ran the same first pass, then classified every new marker
along the six nets again and found that one, a corner-spacing marker on M4
between ``_41914_`` and ``_42133_``; a second pass rerouted ``_41914_``
around it (2, 1, 0 real markers), and a third check found no new marker
along the six nets::

    markers: 524 markers in 24 tiles of 30 um in 520 s
    MARKERS FAIL 524 markers: 6 real, 466 not in GDS, 52 meet the deck, 0 unclear
    repair: detailed route, pass 1 took 1994.7 s
    repair: pass 1, {Corner Spacing} {_41914_ _42133_} M4 76.6010 58.5360 76.6040 58.5600: meets-rule
    repair: detailed route, pass 2 took 1397.4 s
    repair: pass 2, 0 new markers along the rerouted nets, 0 in the GDS
    WIRES PASS 0 nets routed again, 6 untouched nets changed

The stage took 1 h 16 min at 8 threads, beside a CI run at the lowest
priority. A trial of the first version at 4 threads on a copy of the
detailed-routed database had given a like sequence (10, 2, 1, 0 real)
before its wire comparison stopped on the six rerouted nets, which the
comparison took for untouched ones; commit bdf9577 allows them.

Sign-off
--------

The first sign-off run on this build, with the repair stage of commit
bdf9577, ended ``SIGNOFF FAIL``: 27 checks passed and ``routing`` failed one
item::

    FAIL  routing      5 of 6 items passed, 1210 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _41914_ and _42133_ at 76.602 58.548 um

That marker came from the repair's first route, which reroutes
``_41914_``: the ECO route had classified it against the GDS and let it
stand, because the gap there (24 nm on M4) meets the deck's spacing rule,
while sign-off's routing check holds the wires to the technology LEF's
rules, which ask 40 nm corner to corner on M4. Its other figures were setup
+6.8 ps and hold +5.3 ps. The repair stage of commit 572ae65 therefore lets
a new marker stand only where the GDS does not have it in that form, and
routes the nets of the rest again. The ECO's own check was left as it was,
so that the ECO did not run again; its new markers were all real or not in
the GDS, none meeting the deck (section ECO, second run).

The second sign-off run, in ``make signoff`` on commit 572ae65 after the
repair stage had run again (``SIGNOFF_ARGS=--record``), ended::

    SIGNOFF PASS loupe_awb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the release run on the same build folder, started beside it as soon as
the views were written (``signoff run signoff/loupe_awb.toml --release
--out build/signoff-release``), ended::

    SIGNOFF PASS loupe_awb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two runs shared the machine and took about 38 minutes each.
Figures of the ``make signoff`` run (``runs/signoff.csv``):

=================================  =========================================
Item                               Figure
=================================  =========================================
setup, SS, func                    +6.8 ps (TT +155.9, FF +238.5)
hold, FF, func and shift           +5.3 ps (SS +8.5, TT +11.0 in shift)
slew, worst, SS                    300 ps at a scan input (limit 320)
capacitance, worst                 17.71 fF (limit 23.04)
clock-pin slew, TT                 39.3 ps (limit 60)
port skew, clk, SS                 57.3 ps (limit 58.8)
routing                            0 router markers, 0 opens, 0 shorts
DRC                                0 on the run's 44 windows (25,068
                                   markers in 15 rules that stock blocks
                                   break too, not judged)
IR drop                            VDD 2.05%, VSS 1.71%
power                              37.1 mW on the workload
placed cells                       53,311; cell area 7,596.9 um2
wire                               313,435 um, 558,371 vias
=================================  =========================================

Setup and hold are within 1 ps of the ECO's own figures (+5.8 and +5.5 ps);
the repair's reroute of six nets changed no worst path.

The own checks of ``make signoff`` then ran on the same layout: 16 of its
17 steps passed (loop slack +291 ps, floorplan and chains, reserved tracks,
clock trees, abstract and its self-test, scan shift, four-state run, views
check, Liberty self-test, rehearsal, router markers and their self-test).
The rehearsal's self-test failed: the rehearsal with the max views given as
min views failed as it must (148 output registers differ in hold at each
corner), but the test's count also took the 14 output registers with no
path, whose rows read "none", as setup differences, since awk compared them
as strings. Commit e062c7b counts numeric differences only; run alone on the
same build, the self-test then passed (148 in hold, 0 in setup, at both
corners). ``make signoff`` took 8,630 s from the repair to the end.


Timing views
------------

On the final database, in ``make signoff`` on commit 572ae65, the views
written by ``make views`` passed their check and the rehearsal::

    LIBERTY PASS all 1176 comparisons within 2.0 ps          (SS)
    LIBERTY PASS all 1176 comparisons within 2.0 ps          (FF)
    REHEARSAL PASS ss PASS, 372 registers, 342 agree within 2.0 ps, 0 differ (0 misses),
      30 have no path in either run; ff PASS, 372 registers, 342 agree within 2.0 ps, ...

The worst differences of the check were 0.16 ps at SS (``pix_in_ready``,
longest fall) and 0.22 ps at FF (setup at ``scan_in[19]``), and of the
rehearsal 0.93 ps at SS and 0.62 ps at FF (setup at the launch registers
of ``pix_in_r[10]`` and ``pix_in_g[0]``). The Liberty self-test passed. On
the detailed-routed database before the ECO (flow of commit 7ace169, own
folder) the same checks had given 0.16 and 0.15 ps and 0.93 ps; the
shortest path to an output there was 27 to 464 ps shorter than the longest
at SS and 15 to 299 ps at FF, which is what the min views carry.

How the views got there, on stand-ins before the routed database existed:

==============================================  ======================  =====================
Views                                           Input hold, SS (ps)     Output hold, SS (ps)
==============================================  ======================  =====================
``write_timing_model`` alone, max view as min   -10.4 (pessimistic)     up to +462 (optimistic)
input arcs as tables over the pin's transition  +3.5 (optimistic)       within 1.2
input pins with capacitance ranges              +0.5                    within 0.3
==============================================  ======================  =====================

The first row is from a stand-in whose SPEF came from the global routes'
estimate, and its differences are the views' slack less the flat slack. The
input tables removed a 9 to 10 ps error from timing the inputs at an ideal
edge, since the top's flops drive the pins with 25 to 30 ps edges. The
capacitance ranges removed the rest: the kit gives each input a range, and a
timer loads the top's flop with the low end on the shortest paths, where the
single figure of ``write_timing_model`` was the high end (1.22 fF against
0.93 fF on ``pix_in_valid``). At FF the port transition of ``pix_in_ready``,
behind 7.8 fF of wire, was 6 ps slower than ``write_timing_model``'s table
gave, which is why the transitions are measured at the port as well.

Router markers on the final database
------------------------------------

Before the repair, the router's checker ran over the detailed-routed
database before the ECO, tile by tile (``scripts/router_markers.tcl``, 24
tiles of 30 um, 14 min, 6.9 GB at 4 threads; one box over the die had
passed 31 GB and was stopped). It found 525 markers where the router had
reported none. ``scripts/router_markers.py`` then looked at the GDS streamed
from the same database around each marker, with the rule values of the
kit's deck:

========================  =====  ===============  ===========  ====
Type                      Count  Not in the GDS   Meets rules  Real
========================  =====  ===============  ===========  ====
Lef58EolKeepOut           357    332              22           3
Metal Spacing             84     84               0            0
Corner Spacing            31     0                31           0
Lef58SpacingEndOfLine     30     30               0            0
Min Width                 23     20               0            3
========================  =====  ===============  ===========  ====

Most markers are not in the GDS in that form: the checker sees a via pad
and the wire of the same net as separate shapes with a notch or end of line
between them, and in the GDS they merge into one polygon, for example M2 at
(5.179, 39.870) to (5.243, 39.888) on ``net12``, where the VIA12 and VIA23
pads and the wire form one rectangle. The corner spacing markers and some
end-of-line ones sit on shapes whose GDS gap meets every spacing rule of the
deck for that layer (18 nm on M2 and M3, 24 nm on M4).

Six markers at three places were real by that analysis: a short stub of one
net's wire, 9 nm on M4 or 11 nm on M5, beside a via pad of another net, which
the deck's rules M4.S.5 and M5.S.5 flag, at (63.82, 41.71) on M4 (nets
``_27325_`` and ``_27615_``), (81.60, 63.85) on M5 (``_41914_`` and
``_41942_``) and (93.22, 63.85) on M5 (``_23867_``). The ECO left them as
they were, and the repair stage rerouted their nets (section Repair).

Sign-off's own routing check, which runs the same checker with the LEF's
rules, reported none of the 466 markers that are not in the GDS, nor the 52
that meet the deck, on either final database; it leaves out markers that a
bare ``drt::check_drc`` raises at the edges of its tiles. It did fail the
one new corner-spacing marker that the first repair left, which the
project's classification had taken as meeting the deck.

On the final database, in ``make signoff`` on commit 572ae65, the checker
and the classification ran again (``scripts/check_markers.sh``, 758 s for
the checker at 4 threads beside the other own checks, 20 s for the
classification)::

    markers: 518 markers in 24 tiles of 30 um in 758 s
    MARKERS PASS 518 markers: 0 real, 466 not in GDS, 52 meet the deck, 0 unclear

========================  =====  ===============  ===========  ====
Type                      Count  Not in the GDS   Meets rules  Real
========================  =====  ===============  ===========  ====
Lef58EolKeepOut           354    332              22           0
Metal Spacing             84     84               0            0
Lef58SpacingEndOfLine     30     30               0            0
Corner Spacing            30     0                30           0
Min Width                 20     20               0            0
========================  =====  ===============  ===========  ====

The six real markers are gone, and no marker of the ECO's or the repair's
new wires is left that the GDS has in that form, except those that meet the
deck (52 here, 53 on the detailed-routed database; whether they are the
same places was not compared). The classification's
self-test, which moves one shape 6 nm towards another net at a marker that
met the deck and gives the classification an unreadable report and a
missing GDS, ran after it in ``make signoff``.

DRC draws
---------

The sign-off run's DRC covered its 44 of the die's 216 windows
(``scripts/drc_windows.py``, which places each clipped window on the die's
18 x 12 grid by the centre of its smallest layer extent). Two further draws
(``--seed 15`` and ``--seed 16``, ``-j 2``) were started on the final GDS
beside the sign-off and release runs and stopped after 6 of their 44 windows
each, since at that pace they would have run past the landing of this work;
their partial results were not kept. On this build, no window beyond the
sign-off run's 44 has been checked.

What was not done
-----------------

- No single run of ``make signoff`` went from the empty folder to the end:
  the ECO stopped in the first run, and after its fix ``make signoff``
  resumed in the same folder, keeping the stages before the ECO, whose
  inputs had not changed. A whole run would take about 8 hours on this
  machine at the pinned thread counts (the stage times above, with the
  sign-off run and own checks), more than a working session here.
- DRC draws beyond the sign-off run's 44 windows on this build (section DRC
  draws).
- The classification of the router's markers is the project's own analysis
  of the GDS around each marker, with the deck's rule values, and not a run
  of the deck on those places. Sign-off's routing check passed the final
  database, and its DRC passed the 44 windows that it drew.
- The checker's markers that meet the deck are held to the deck's values;
  the first repair showed that sign-off's routing check holds new wires to
  the LEF's, which are stricter for corner spacing on M4.
