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
The Liberty comparison figures come from the views of earlier builds, as
stated there.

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
``loupe_awb_ss.lib``         SS, 0.63 V, 100 C  func    timing view
``loupe_awb_ff.lib``         FF, 0.77 V, 0 C    func    timing view
===========================  =================  ======  ==========================================

The SPEF comes from one extraction with the kit's rule file, and both
Liberty views are timed on it. Each Liberty view is written in a session that
loads its own corner only, because with both corners loaded the fast view
took the slow corner's clock-to-output delays. Both Liberty views are of the
functional mode. Scan shift has no Liberty view. Time it with the netlist,
the SPEF and ``loupe_awb_shift.sdc``.

The two SDC files are written by ``write_sdc`` after the block's constraints
are read, so every budget appears as a number. The port budgets are given
relative to the clock pin of the register whose clock arrival lies nearest
the mean of its tree at SS, and that register is named in the file. The
views are timed without a driving cell on the inputs, because the view would
otherwise add the block's assumed driver to every input arc, and your own
driver is timed at the top. The files therefore have no
``set_driving_cell``. The Liberty views are also written without the 10 fF
output load, because ``write_timing_model`` counted that load twice in every
output arc, which made the arcs about 20 ps late at SS. The SDC files keep
the load.

The SRAMs have one timing model, the kit's typical view, which both corners
use with a derate of 10% each way. Every figure in the views that passes
through an SRAM is therefore an estimate.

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

A cell delay derate reaches the clock-to-output arcs of the view. It does
not reach the setup and hold arcs of the inputs, because these are timing
checks, and a check derate would make a negative setup time smaller. Add
what the block's own derates add to these arcs to your margins at the
inputs:

======================  ==============  ==============
Input arcs, 14 of each  SS (ps)         FF (ps)
======================  ==============  ==============
setup time grows by     21.2 to 30.2    12.4 to 17.5
hold time grows by      23.2 to 29.3    14.1 to 16.9
======================  ==============  ==============

Time the views with propagated clocks. With an ideal clock, OpenSTA takes
the block's clock tree delay out of each clock-to-output arc, 368.4 ps from
the latest and 118.5 ps from the earliest arrival at SS, so the earliest
arrival comes out later than the latest.

Each output has one arc from its clock, which holds the block's longest
path to the port, often the reset branch of the output gates. A timer takes
that arc for the shortest path as well, and the shortest path is up to
396 ps shorter at SS. The views therefore cannot time hold at the block's
outputs. Time hold there with the block's netlist and SPEF in place of the
view. Read ``loupe_awb.v`` with the kit's libraries of the corner, read
``loupe_awb.spef`` onto the block instance (``read_spef -path`` with the
instance name in OpenSTA), and time the top level with propagated clocks.

Liberty views against the block
-------------------------------

``scripts/check_liberty.tcl`` compares a Liberty view with the block's own
timing at the view's corner, with the netlist, the SPEF and the view
constraints of the functional mode. It first checks that each of the 241
ports has a pin in the view. For seven inputs (``pix_in_valid``,
``pix_in_r[0]``, ``pix_in_sof``, ``pix_out_ready``, ``s_axi_awvalid``,
``s_axi_wdata[0]``, ``s_axi_bready``) it turns the worst path of each edge
into a setup and a hold time at the port. For six outputs (``pix_in_ready``,
``pix_out_valid``, ``pix_out_r[0]``, ``s_axi_awready``, ``s_axi_rdata[0]``,
``s_axi_bvalid``) it takes the latest and the earliest arrival at the port
into 10 fF. It reads the view's arc at 10 fF plus the pin's own
capacitance, as a timer does. The block's figures are taken without clock
uncertainty and without derates, which the view does not carry, and the
check also prints what the derates add. A difference of more than 2 ps
fails. ``make check-views`` runs the check at both corners.

The figures below are the view's less the block's for the build of commit
28f780d, so a negative figure means the view is optimistic. Before, the
check compared the views with the derated block and read the output arcs at
10 fF alone, and the views counted the output load twice.

=============================  ==============  ===============  ==============  ===============
Comparison                     SS before (ps)  SS now (ps)      FF before (ps)  FF now (ps)
=============================  ==============  ===============  ==============  ===============
input setup time, 14 arcs      -21.2 to -30.2  0.00             -12.4 to -17.5  0.00
input hold time, 14 arcs       -23.2 to -29.3  0.00             -14.1 to -16.9  0.00
longest output path, 12 arcs   -1.7 to -28.5   -0.5 to -4.2     -4.2 to -20.8   -0.6 to -4.7
shortest output path, 12 arcs  not compared    +24.3 to +396.4  not compared    +12.8 to +354.5
=============================  ==============  ===============  ==============  ===============

Both views still fail the check, with 14 misses each. The input arcs match
the block exactly. Ten of the twelve longest output arcs lie within 1.1 ps
of the block, and those of ``pix_in_ready`` are 3.5 to 4.7 ps early. That
port's wire inside the block carries 5.7 fF, and the view leaves out the
wire's own delay into your load, so add 5 ps to the clock-to-output arcs of
``pix_in_ready``. All twelve shortest-path comparisons fail, because the
view has no arc for the shortest path.

On the views of the closure build (flow of commit 31299df) the check gives
the same picture at both corners: 14 misses each, the twelve shortest-path
comparisons and the longest arcs of ``pix_in_ready``, 3.8 to 4.5 ps early at
SS and 4.8 to 5.1 ps at FF. Every input arc matches the block.

``tests/checks/liberty_selftest.sh`` shows that the check finds a bad view.
It checks the built SS view, then a copy with the ``pix_out_r[0]`` arc 1%
longer, the ``s_axi_wdata[0]`` hold time 2% longer, the setup arcs of
``pix_in_valid`` and the pin ``pix_in_eol`` removed, and then a missing
file. Each break must add exactly its own misses to those of the built
view, and the built view must match every input arc and have every pin.
