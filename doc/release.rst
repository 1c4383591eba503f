Loupe-AWB release notes
=======================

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
