Loupe-AWB release notes
=======================

Release 1.0 has not been declared. A release needs ``SIGNOFF PASS`` from
``make signoff`` and a passing ``signoff run signoff/loupe_awb.toml
--release`` on a clean checkout of one commit, and the closure build still
has three open sign-off items. This note describes the candidate so that you
can judge what it already gives.

Candidate
---------

The candidate is the closure build: the flow of commit 31299df from the power
grid to GDS, its views and its sign-off run (``runs/08_closure.rst``).

=========================  ==================================================
Item                       State
=========================  ==================================================
RTL                        frozen at commit cf6b642, K = 2
Outline                    178.518 x 119.012 um die, six SRAMs on the north
                           edge
Function                   bit-exact with the model, 850 Mpix/s, 31 cycles
                           of latency, 99.9% line and 98.5% branch coverage
Setup                      met in every mode and corner, +10.1 ps at SS
Static drop                VDD 2.03%, VSS 1.71% with the feed model of the
                           integration notes
Routing, LVS               clean
DRC                        clean on the run's 44 windows, not on four
                           further draws (below)
Power                      37.0 mW on the sustained workload
Hand-off views             GDS, abstract LEF, netlist, SPEF, SDC of both
                           modes, SS and FF Liberty
=========================  ==================================================

Open items
----------

================================  ===========================================
Item                              Figure
================================  ===========================================
Hold                              shift mode -16.2 ps at SS on two scan
                                  inputs, -6.5 ps at FF on three; func mode
                                  -0.4 ps at FF on one AXI write-data path
Clock-pin slew at TT              113.6 ps on 56 of 6,932 pins, limit 60 ps
Signal slew and capacitance       20 pins up to 393 ps at SS, limit 320 ps;
                                  one pin 0.65 fF over its limit
DRC outside the sampled windows   V7.M7.EN.1 at the ends of M7 straps, 4 to
                                  8 markers in each of four further draws
================================  ===========================================

The clock-pin slew has a fix in commit 9411bb7 and the DRC item one in the
power grid stage, neither of which has been through a full build. The other items need an ECO that adds cells on the routed
database. The ECO stage now reroutes only the nets it touches, but a router
pass still walks the whole die and finds violations on the read-back
database that sign-off does not, so no such round has completed.

The Liberty views carry no minimum-delay arcs at the outputs, so you must
time hold at the block's outputs with the netlist and SPEF (integration
notes, section Timing with the Liberty views).
