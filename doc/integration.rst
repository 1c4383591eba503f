Loupe-AWB integration notes
===========================

Loupe-AWB is delivered as one hard macro of 178.518 x 119.012 um. You place
it twice in the image signal processor, once for each camera pipe, and route
the statistics buses over it on the reserved M7 tracks. This guide tells you
what you receive, what the top level must provide, and how far you can trust
each view. Ports, registers and their behaviour are in the interface
document. The outline, pins and grid are derived in the specification,
section Floorplan.

Unless stated otherwise, figures in this guide come from the rebuild of the
sign-off run of commit 181eb0a, with the flow of commits 412da7c and e548d59.
That build's views were of the kind described in the release notes for 1.0.
The views described here are those of release 1.1, and their figures come
from its final database (``make signoff`` on commit 572ae65), as stated in
each section.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the
final database. It runs after ``make final``.

===========================  =================  ======  ==========================================
File                         Corner             Mode    Contents
===========================  =================  ======  ==========================================
``loupe_awb.gds``            --                 --      layout, cells and SRAMs merged
``loupe_awb.lef``            --                 --      abstract: pins, obstructions, supply straps
``loupe_awb.v``              --                 --      netlist of the final database
``loupe_awb.spef``           one extraction     --      parasitics of the routed wires
``loupe_awb_func.sdc``       SS references      func    resolved constraints of the views
``loupe_awb_shift.sdc``      SS references      shift   resolved constraints of scan shift
``loupe_awb_ss.lib``         SS, 0.63 V, 100 C  func    timing view for setup (longest paths)
``loupe_awb_ss_min.lib``     SS, 0.63 V, 100 C  func    timing view for hold (shortest paths)
``loupe_awb_ff.lib``         FF, 0.77 V, 0 C    func    timing view for setup (longest paths)
``loupe_awb_ff_min.lib``     FF, 0.77 V, 0 C    func    timing view for hold (shortest paths)
===========================  =================  ======  ==========================================

Each corner has a pair of Liberty views with the same pins and arcs. The max
view's clock-to-output arcs hold the block's longest path to each output, and
the min view's its shortest, which can be several hundred picoseconds
shorter. Read both, so that the timer takes the max view for setup and the
min view for hold. In OpenSTA, time each corner in a session of its own:

.. code-block:: tcl

   read_liberty -max loupe_awb_ss.lib
   read_liberty -min loupe_awb_ss_min.lib

With only the max view read, hold at the block's outputs comes out far too
optimistic. The min view's library is named ``loupe_awb_ss_min``, so that
the reader keeps both libraries.

Each output arc is a table over the total capacitance on the output, which
starts at the block's own wire on the port, given as the pin's capacitance,
and runs from there to 64 fF more. The arcs and the output transitions were
measured on the block at each point, with the wire inside the block up to
the port included. Each input has a setup and a hold arc to its clock,
measured as a table over the transition at the pin from 0 to 120 ps. Each
input pin gives the capacitance range of its net, the wire and the kit
cells' pin ranges, so that the timer takes the low end for the shortest
paths.

The arcs leave out the following, which the top level must cover:

- on-chip variation derates and clock uncertainty (see Timing with the
  Liberty views)
- the transition at the clock ports, since every arc was measured with an
  ideal edge at the block's clock pins
- the SRAMs' corners, since the SRAMs have one timing model, the kit's
  typical view, which both corners use with a derate of 10% each way, so
  every figure that passes through an SRAM is an estimate

The SPEF comes from one extraction with the kit's rule file, and each
Liberty view is written in a session that loads its own corner only,
because with both corners loaded the fast view took the slow corner's
clock-to-output delays. The views start from ``write_timing_model``, whose
pins and arcs they keep. Its one arc per output came from the longest path,
and its input arcs of ``rst_n``, ``axi_rst_n`` and ``scan_in``, which
``set_max_delay -ignore_clock_latency`` bounds, held the capture clock's
latency. Every table of the views is therefore measured again. Both views
are of the functional mode. Scan shift has no Liberty view. Time it with the
netlist, the SPEF and ``loupe_awb_shift.sdc``.

The two SDC files are written by ``write_sdc`` after the block's constraints
are read, so every budget appears as a number. The port budgets are given
relative to the clock pin of the register whose clock arrival lies nearest
the mean of its tree at SS, and that register is named in the file. The
views are timed without a driving cell on the inputs and without the 10 fF
output load, because ``write_timing_model`` added the driver to every input
arc and counted the load twice in every output arc. The SDC files keep the
load and have no ``set_driving_cell``.

Placement
---------

Place the block in orientation N only. The pin sides and the reserved tracks
are planned for that orientation, and the M7 track grid is not symmetric
about the block's centre. Put the block's origin on a multiple of 0.192 um in
x and of 0.048 um in y. This keeps its M4, M5 and M7 track grids on the top
level's when the top level uses the kit's track offsets.

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle at the die edge, reached
from outside the die.

=====  =====  ======  ==================================================================
Side   Layer  Pins    Ports
=====  =====  ======  ==================================================================
west   M4     40      ``pix_in_*``
east   M4     40      ``pix_out_*``
south  M5     159     ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``
top    M9     straps  ``VDD``, ``VSS``
=====  =====  ======  ==================================================================

Clocks and resets
-----------------

``clk`` runs at 850 MHz (1176 ps). ``axi_clk`` runs at 425 MHz (2352 ps). It
must be divided by two from ``clk`` outside the block, with each rising edge
of ``axi_clk`` on a rising edge of ``clk``. Every path between the two clocks
is an ordinary synchronous path, with no exception and no synchronizer.

The two clock ports must be reached within 20 ps of each other, at every
corner. The block's constraints add those 20 ps to the uncertainty of every
path between the clocks and allow for nothing more. Inside the block the two
trees are built to arrive within 30 ps of each other at their registers. In
the rebuild the ``axi_clk`` tree's mean arrival lies 11.1 ps ahead of that
of ``clk`` at SS. A top-level tree therefore only needs to match the two
ports.

Each reset is active low and is sampled by a two-flop synchronizer in its
own clock domain. You can assert it at any time. Its effect starts two or
three edges of its clock after the port falls and ends two or three edges
after it rises. Follow this sequence after power-up:

1. Start both clocks.
2. Assert ``rst_n`` and ``axi_rst_n``.
3. Hold each for at least four cycles of its own clock with the clock
   running, that is at least eight ``clk`` cycles for ``axi_rst_n``.
4. Release them in either order.

The first AXI access can be made in the first ``axi_clk`` cycle after
``axi_rst_n`` is released. ``pix_in_ready`` rises one cycle after the
synchronized ``rst_n`` is released. What each reset does alone, and the
outcome of an access or a pixel that meets a reset, are given in the
interface document.

Port budgets
------------

The block's constraints budget each port against the mean arrival of its
clock's tree, so that the figures below are the time left outside the block.

===========  ========  ==========  ==================================================================
Budget (ps)  Clock     Mode        Ports and note
===========  ========  ==========  ==================================================================
530          clk       both        ``pix_in_*`` inputs and ``pix_out_*`` outputs, minimum delay 0
530          clk       both        ``pix_out_ready``, which acts in its own cycle, 611 ps inside
1180         axi_clk   both        ``s_axi_*`` inputs and outputs, minimum delay 0
1180         axi_clk   both        ``s_axi_bready``, ``s_axi_rready``, own cycle, 1102 ps inside
1176         --        both        ``rst_n``, maximum delay to its synchronizer, no hold
2352         --        both        ``axi_rst_n``, maximum delay to its synchronizer, no hold
1176         --        func        ``scan_in``, static in functional mode, no hold
2500         clk       shift       ``scan_in`` and ``scan_out`` against the 10 ns shift clock
===========  ========  ==========  ==================================================================

The outputs are driven into 10 fF in both modes. In shift mode the pixel and
AXI ports keep their functional budgets.

Power
-----

The block's supply enters on M9. The M8 and M9 straps are 1.8 um wide, with
one VDD and one VSS strap every 5.6 um on each layer, and the M9 straps are
the block's ``VDD`` and ``VSS`` pins. Route no signal over the block on M8
or M9.

The block's static drop was analysed with the supply fed at points that
stand for the chip's bumps, and the top level must feed it the same way.
Each rail needs a bump every 50 um in both directions, each connected to the
nearest M9 strap of its rail. The VDD bumps start 12.5 um inside the core's
lower-left corner at (2.160, 2.160) um, and the VSS bumps half a pitch
further in both directions. The points are these, in the block's
coordinates:

======  ===================================  =================
Rail    x on the M9 strap (um)               y (um)
======  ===================================  =================
VDD     17.160, 61.960, 112.360, 162.760     14.660, 64.660
VSS     42.360, 87.160, 137.560              39.660, 89.660
======  ===================================  =================

The static drop limit of 3% per rail covers the block's own grid from these
points down. The drop in the package, the bumps and any top-level grid adds
to it, so the rail's budget must be shared out between the two levels. The
sign-off of the rebuild measured 2.04% on VDD, at the core's north edge
beside the SRAMs, and 1.71% on VSS, so about 1% of each rail is left for the
levels above.

Routing over the block
----------------------

The 2,789 M7 tracks of the block are vertical with a pitch of 0.064 um,
the first at x = 0.016 um. The first one and every third one after it, 930
tracks every 0.192 um, are reserved for the top level along the block's full
height. No block wire lies on them, and the abstract keeps 0.048 um clear on
each side of each reserved track's centre line, which is half a minimum wire
and the minimum spacing. A minimum-width wire on a reserved track is
therefore legal next to every block shape. Route the statistics buses on
these tracks only.

The abstract covers the layers as follows:

===========  ==========================================================
Layer        Abstract
===========  ==========================================================
M1 to M3     one obstruction over the whole die
M4, M5       the whole die, except a hole of one spacing around each pin
M6           one obstruction over the whole die
M7           the free tracks where the block has wires or straps (356
             rectangles, each the footprint of one free track)
M8           one obstruction over the whole die
M9           the ``VDD`` and ``VSS`` straps as pins
===========  ==========================================================

The block's M7 supply straps are minimum-width wires on the free tracks,
VDD on the first free track after a reserved track and VSS on the second.
The cut layers carry no obstruction, because every metal layer that a via
from a reserved track could reach is covered. The abstract is 75,085 bytes.
The abstract that the flow wrote before, with every block wire as an
obstruction, was 69,167,901 bytes.

``scripts/check_abstract.py`` reads the routed DEF and the abstract. It fails
if any M7 shape of the abstract comes within 0.048 um of a reserved track's
centre, or if any block M7 shape in the DEF, wire, via or strap, lies outside
the abstract's M7 obstructions. It passes on the abstract of the closure
build, written by the scripts of commit a30c481, with all 3,840 block M7
shapes covered. The router's patches reach a few nanometres past their
wires, so each M7 obstruction extends one track pitch along its track.

Scan
----

Full scan uses 24 chains of 288 to 289 flops, listed in order in
``build/flow/reports/scan_chains_cts.txt``. The chains are stitched by
location after placement and again by clock leaf after the clock trees, and
this second order is the one in the layout. Hold ``scan_en`` high for the
whole shift and drive both clocks from the tester at up to 100 MHz. The
kit's scan flop has only an inverted output, so data shifted through a chain
of odd length leaves it inverted. Each ``scan_out`` is low while ``scan_en``
is low. ``scan_en`` is 0 in functional mode. The AXI flops lead chain 0, and
its one link from an ``axi_clk`` flop to a ``clk`` flop is timed like any
other, so both clocks must come from the tester with their functional
alignment.

Timing with the Liberty views
-----------------------------

The Liberty views carry no on-chip variation and no clock uncertainty.
``write_timing_model`` leaves out every ``set_timing_derate``, and the views
are kept that way so that you can treat the block like any other cell. Your
top level must therefore apply its own derates to the block instance and its
own uncertainty to the clocks at the block's ports. The block itself is
signed off with derates of 5% early and late on cells and nets and 10% on
the SRAMs, and with the uncertainties of the specification (setup 35 ps on
``clk`` and 70 ps on ``axi_clk``, hold 8 ps).

A cell delay derate reaches the clock-to-output arcs of the views. It does
not reach the setup and hold arcs of the inputs, because these are timing
checks. Add what the block's own derates add to these arcs to your margins
at the inputs. On the build of commit 28f780d they added the following, and
this was not measured again:

======================  ==============  ==============
Input arcs, 14 of each  SS (ps)         FF (ps)
======================  ==============  ==============
setup time grows by     21.2 to 30.2    12.4 to 17.5
hold time grows by      23.2 to 29.3    14.1 to 16.9
======================  ==============  ==============

Time the views with propagated clocks. With an ideal clock, OpenSTA takes
the block's clock tree delay, which the views give as clock tree path arcs
on the clock pins, out of each clock-to-output arc.

To time the block flat instead, read ``loupe_awb.v`` with the kit's
libraries of the corner and read ``loupe_awb.spef`` onto each instance with
``read_spef -path``. That command leaves out every net that reaches a port
of the block, the clock nets included, so annotate those nets at the top
level as well, for example by writing each port net of the block's SPEF
onto the top-level net that it joins, as ``scripts/rehearse_top.py`` does.
Without them the flat timing of the rehearsal below was up to 47 ps off.

Liberty views against the block
-------------------------------

``scripts/check_liberty.tcl`` compares the views of one corner with the
block's own timing at that corner, with the netlist, the SPEF, propagated
clocks and the view constraints of the functional mode. It checks that every
port has a pin of the same direction in both views. For every input it turns
the worst path of each edge into a setup and a hold time at the port, with
a transition of 25 ps at the pin, and compares them with the arcs of both
views. For every output it takes the latest and the earliest arrival of each
edge at the port into 10 fF, and compares the latest with the max view and
the earliest with the min view, read at 10 fF plus the pin's own
capacitance as a timer does. A port that the block does not time must have
no arc. The block's figures are taken without clock uncertainty and without
derates, which the views do not carry, and a difference of more than 2 ps
fails. ``make check-views`` runs the check at both corners, and ``make
signoff`` runs it.

On the final database of release 1.1, in ``make signoff`` on commit
572ae65, the views pass at both corners with all 1,176 comparisons within
0.22 ps:

=====================================  ======  ============  ============
Comparison                             Count   SS, worst     FF, worst
=====================================  ======  ============  ============
input setup time, both views           492     0.15 ps       0.22 ps
input hold time, both views            388     0.09 ps       0.11 ps
longest output path, max view          148     0.16 ps       0.04 ps
shortest output path, min view         148     0.16 ps       0.04 ps
=====================================  ======  ============  ============

On the detailed-routed database of the same build, before its ECO, the
check had given the same worst differences within 0.07 ps, and the shortest
path to an output there was 27 to 464 ps shorter than the longest at SS, and
15 to 299 ps at FF.

On the views of release 1.0 the check, then limited to 13 ports, found the
shortest output paths up to 396 ps shorter than the one arc, and the longest
arcs of ``pix_in_ready`` 4 to 5 ps early.

``tests/checks/liberty_selftest.sh`` shows that the check finds a bad view.
It checks the built SS views, then a pair of copies with the shortest-path
arc of ``pix_out_g[3]`` 2% shorter, the longest-path arc of
``pix_out_r[0]`` 1% longer, the ``s_axi_wdata[0]`` hold arc 3 ps longer, the
setup arcs of ``pix_in_valid`` and the pin ``pix_in_eol`` removed, and then
a missing min view. The built views must pass, the broken ones must fail
with exactly their own misses, and the missing view must fail.

Top-level rehearsal
-------------------

``scripts/rehearse_top.sh`` times a small test top level in OpenSTA alone,
as you would time the image signal processor. The top has two instances of
the block, ``u_cam0`` and ``u_cam1``, with a register of the top
(``DFFHQNx1_ASAP7_75t_L``) on every pixel and AXI port of each: 210
registers launch the inputs and 162 capture the outputs. Both instances
share the top's ``clk`` and ``axi_clk``, with propagated clocks, no
uncertainty and no derates. The top is timed once with the views read as
above and once flat, with ``loupe_awb.v`` and the SPEF on each instance and
the port nets annotated, at SS and at FF, each in a session of its own. For
every boundary register the worst setup and the worst hold slack of the two
runs must agree within 2 ps, and a register with a path in one run only
fails. ``make signoff`` runs it.

On the same final database the rehearsal passes at both corners: of the 372
boundary registers, 342 agree within 2 ps and 30 have no path in either run,
because they sit on 15 ports of each instance that the block leaves
unconnected or constant (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``,
``s_axi_wdata[31:28]``, ``s_axi_rdata[31]`` and ``[29:26]``,
``s_axi_bresp[0]``, ``s_axi_rresp[0]``). The largest differences, the views'
slack less the flat slack, were these:

================  ==============  ==============  ==============  ==============
Registers         SS setup        SS hold         FF setup        FF hold
================  ==============  ==============  ==============  ==============
pixel inputs      -0.93 ps        +0.56 ps        -0.62 ps        +0.53 ps
pixel outputs     +0.02 ps        +0.33 ps        -0.21 ps        -0.04 ps
AXI inputs        -0.71 ps        +0.27 ps        -0.48 ps        +0.33 ps
AXI outputs       +0.06 ps        -0.17 ps        -0.11 ps        -0.08 ps
================  ==============  ==============  ==============  ==============

The flat runs took about 4 minutes a corner and the runs with the views 10
to 11 seconds. On the detailed-routed database before the ECO the figures
were the same within 0.01 ps.

On a stand-in with estimated wires, before the input arcs were tables over
the pin's transition, the views were 9 ps optimistic for setup and 10 ps
pessimistic for hold at the inputs at SS, since the top's flops drive the pins with 25 to 30 ps edges. Before the
input pins gave capacitance ranges, input hold was still 3.5 ps optimistic,
because the timer loaded the top's flop with the high end of the range on
the shortest paths too. With the max view given as the min view, output hold
differed by up to 462 ps at SS.

``tests/checks/rehearse_selftest.sh`` gives each corner's max view as its
min view too, which stands for a view with one arc per output, the longest,
as in release 1.0. The
rehearsal must then fail, with hold misses at the registers that capture the
outputs and no setup miss there.
