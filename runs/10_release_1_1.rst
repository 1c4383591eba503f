Release 1.1: views with shortest-path arcs, built from an empty folder
=====================================================================

Release 1.0 was signed off on databases reused from the build cache, and its
Liberty views had one clock-to-output arc per output, from the longest path.
For release 1.1 the build ran from an empty folder on a clean checkout, and
the views gained a min view per corner with the shortest paths.

Build from an empty folder
--------------------------

The checkout was a clean clone of commit 4bf60b1, with ``build`` linked to a
new, empty folder, and ``make signoff`` ran there with the thread counts
that the Makefile now pins (8, and 12 for detailed routing). Its sign-off
script was stopped while detailed routing ran, so that the stage build could
go on alone and the views, the sign-off run and the own checks could later
run with the commits made meanwhile. The stages ran as follows:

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
ECO                     8             stopped after 65 min (FLW-0136)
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
where rule M3.S.6 asks for 20 nm corner to corner. The stage allows three
reroutes of the nets that keep markers, and this one kept its marker through
all three. No figure after the repair exists.

Sign-off
--------

No sign-off run was made on this build: the final database did not exist
yet when the work had to land.

Timing views
------------

On the detailed-routed database, before the ECO, the SPEF was extracted and
the views of both corners written side by side with the flow of commit
7ace169, as ``make views`` does, then checked (own folder, the flow's
scripts called directly). Extraction took 39 s, the two view sessions 7 min
50 s at 4 threads each, and the checks 4 min 42 s.

::

    LIBERTY PASS all 1176 comparisons within 2.0 ps          (SS)
    LIBERTY PASS all 1176 comparisons within 2.0 ps          (FF)
    REHEARSAL PASS ss PASS, 372 registers, 342 agree within 2.0 ps, 0 differ (0 misses),
      30 have no path in either run; ff PASS, 372 registers, 342 agree within 2.0 ps, ...

The worst differences of the check were 0.16 ps at SS and 0.15 ps at FF, and
of the rehearsal 0.93 ps (setup at the ``pix_in_r[10]`` launch register, SS).
The shortest path to an output is 27 to 464 ps shorter than the longest at
SS and 15 to 299 ps at FF, which is what the min views now carry.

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

The final database was not ready in time, so the router's checker ran over
the detailed-routed database before the ECO instead, tile by tile
(``scripts/router_markers.tcl``, 24 tiles of 30 um, 14 min, 6.9 GB; one box
over the die had passed 31 GB and was stopped). It found 525 markers where
the router had reported none. ``scripts/router_markers.py`` then looked at
the GDS streamed from the same database around each marker, with the rule
values of the kit's deck:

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

Six markers at three places are real by that analysis: a short stub of one
net's wire, 9 nm on M4 or 11 nm on M5, beside a via pad of another net, which
the deck's rules M4.S.5 and M5.S.5 flag, at (63.82, 41.71) on M4 (nets
``_27325_`` and ``_27615_``), (81.60, 63.85) on M5 (``_41914_`` and
``_41942_``) and (93.22, 63.85) on M5 (``_23867_``). None of them has been
repaired, and whether they are still there after the ECO, and whether a
sign-off DRC window covers them, was not checked.

DRC draws
---------

No further DRC draws were run, since there is no final GDS of this build
yet.

What was not done
-----------------

- A fix for the ECO's stop (FLW-0136 on one corner-spacing marker that three
  reroutes kept), then the ECO, the final database, the views written from
  it, ``make signoff``'s sign-off run and own checks, and the release run. The build
  folder keeps every finished stage, and since each stage reruns only when
  the content of its inputs changes, ``make signoff`` in it resumes at the
  first unfinished stage.
- The repair of the three places where the GDS breaks M4.S.5 or M5.S.5, and
  the checker's run over the final database.
- Further DRC draws on the release database.
- The classification of the router's markers is the project's own analysis
  of the GDS around each marker, with the deck's rule values, and not a run
  of the deck.
