Loupe-AWB integration notes
===========================

Loupe-AWB is delivered as one hard macro. You place it twice, once for each
camera pipe, and route the statistics buses of the image signal processor
over it on the free M7 tracks. This note lists what you receive and what
the top level must provide. Ports and their timing are in the interface
document, and the outline, pins and grid in the specification, section
Floorplan.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the
final database. It runs after ``make final``.

===========================  ===================================================
File                         Contents
===========================  ===================================================
``loupe_awb.gds``            layout, cells and SRAMs merged
``loupe_awb.lef``            abstract: outline, pins, obstructions on M1 to M7
``loupe_awb.v``              netlist of the final database
``loupe_awb.spef``           parasitics extracted from the routed wires
``loupe_awb.sdc``            functional-mode constraints as the views were timed
``loupe_awb_ss.lib``         timing view at SS, 0.63 V, 100 C
``loupe_awb_ff.lib``         timing view at FF
===========================  ===================================================

Each Liberty view is written in a session that loads its own corner only.
With both corners loaded, the fast view would take the slow corner's
clock-to-output delays and hide hold misses at the top level. The views are
timed without a driving cell on the inputs, because the view would otherwise
add the block's assumed driver to every input arc, and your own driver is
timed at the top. The clock arcs include the block's insertion delay.

The SRAMs have one typical timing model, derated by 10% each way in both
corners, so every figure in the views that passes through an SRAM is an
estimate.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` divided
by two and arriving within 20 ps of ``clk`` at the block's ports. Inside
the block the two trees are built to arrive within 30 ps of each other at
their registers, so a top-level tree only needs to match the two ports. Hold each
reset for at least four cycles of its clock with the clock running.

Power
-----

The block's supply enters on M9. Its M8 and M9 straps are 1.6 um wide, one VDD
and one VSS strap every 10 um. The sign-off static drop analysis
assumes bumps every 50 um on each rail, fed straight to the M9 straps. The
static drop limit of 3% per rail covers the block's own grid from the bumps
down. The package and any top-level grid above M9 add their drop to it and
need a share of the rail's budget of their own.

Routing over the block
----------------------

Every third M7 track, starting with the first track at the block's west edge,
carries no block wire and no obstruction in the abstract. The block's M7
power straps are minimum width and sit on the free tracks between the
reserved ones. M8 and M9 are covered by the block's straps.

Scan
----

The 24 chains are listed in order in ``build/flow/reports/scan_chains.txt``.
The kit's scan flop has only an inverted output, so data shifted through a
chain of odd length leaves it inverted. Each ``scan_out`` is low while
``scan_en`` is low.
