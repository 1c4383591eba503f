Routed build and first full sign-off run
========================================

The whole flow ran from synthesis to GDS on a fresh build folder, at
commit 3634e1b for the stages through detailed routing and a60a0b6 for the
ECO. Placement, the clock tree and global routing ran at 8 threads,
detailed routing and the ECO at 12. Then ``make signoff`` ran the views, the
sign-off command with every check, and the own checks.

Global routing with freer M2 and M3
-----------------------------------

In the first detailed route (``06_detailed_route.rst``) M2 was 37% used at
global routing, and 4,890 of the 18,212 markers after the first router pass
were end-of-line keep-outs on M2, while M4 to M7 stayed below 20%. The
global router now keeps 0.5 of M2 and 0.35 of M3 in reserve (0.25
elsewhere), which leaves more M2 for pin access::

    M2              300755        134532           44.73%             0 /  0 /  0
    M3              508743        166520           32.73%             0 /  0 /  0
    M4              470190        112446           23.92%             0 /  0 /  0
    M5              488808         52357           10.71%             0 /  0 /  0
    M6              347938         58779           16.89%             0 /  0 /  0
    M7              245572          3648            1.49%             0 /  0 /  0
    grt: overflow after repair 0
    worst slack max -4.21
    worst slack min 4.11

The first pass needed three extra iterations to clear its overflow. The
last repair left -4.2 ps (TNS -16.6 ps) on six pixel outputs, all behind
the reset branch described under the slew misses below.

Detailed routing
----------------

=========  ===============================  ================================
Iteration  First run (8 threads, 0.25)      This run (12 threads, M2 0.5)
=========  ===============================  ================================
0          18,212 markers, 31 min 42 s      14,251 markers, 17 min 48 s
1          3,265, 40 min 54 s               2,298, 28 min 32 s
2          2,610, 32 min 22 s               1,616, 20 min 57 s
3          224, 22 min 31 s                 77, 12 min 3 s
4 to 7     16, 4, 4, 0                      13, 10, 9, 9 (15 min)
8          --                               0, stubborn tiles, 27 min
total      2 h 59 min, 0 markers            2 h 2 min, 0 markers
=========  ===============================  ================================

M2 end-of-line keep-outs after the first pass fell from 4,890 to 3,855.
The thread count differs as well, so the time saved is not all the
adjustment's.

ECO reroute
-----------

Extracted with OpenRCX, the routed design had +12.4 ps of setup, -14.3 ps
of hold and 78 pins over the slew limit (both corners loaded)::

    eco: before, worst setup 12.4 ps, worst hold -14.3 ps, 78 slew and capacitance violations
    [INFO RSZ-0038] Inserted 16 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 49 hold buffers.
    eco: round 1, 294 nets to route again

The detailed router then did not route only the 294 nets. Its track
assignment took the guides of every net (64,000 wires, as in the full
route), and the first pass ended with 1,552,812 markers, followed by
``checkConnectivity break`` on nets that the repair had not touched, such as
``s_axi_araddr[4]``, before the session ended. The stage now takes its
number of repair rounds from ``ECO_ROUNDS``, which is 0, so it only
extracts and reports until its reroute is fixed. A reroute of the unchanged
routed database (3 threads) assigned tracks to the same 64,000 wires and
showed 1,145 markers at 80% of its first pass before it was stopped, so the
router appears to rebuild every net from its guides rather than keep the
existing wires.

First full sign-off run
-----------------------

``SIGNOFF FAIL``: 7 checks passed, 16 failed only because their pending
rows had nothing left to fail (equivalence, RTL match, gate simulation,
structure, crossings, placement, macros, grid, antenna, power, corners,
parasitics, SDC, constrained, exceptions and record), and 7 were open::

    OPEN  routing      5 of 19 items passed, 614 s
            fail rules/Min_Area/M2: 15282 in .../routing/violations.txt
    OPEN  drc          2 of 9 items passed, 515 s
            fail rule/V1.M2.EN.2: 14887 of 'enclosure of V1 by M2 on one side : 5nm'
    OPEN  ir           0 of 2 items passed, 519 s
            fail drop/VDD: 3.5596 % (at most 3), 24.9 mV at wire4414 (81.486, 114.21)
    OPEN  slack        31 of 36 items passed, 154 s
            fail hold/func/FF: -0.01428 ns (at least 0), u_regs.ack_rdata_q[9]_reg/QN to u_axi.rdata_q[9]_reg/D
            fail hold/shift/SS: -0.088085 ns (at least 0), scan_in[0] to u_axi.rdata_q[7]_reg/SI
    OPEN  clocks       14 of 16 items passed, 340 s
            fail slew/func/TT: 81.05 ps (at most 60), u_smooth_v.slot0_data_q[52]_reg/CLK; 46 of 6932 pins over
    OPEN  electrical   7 of 13 items passed, 150 s
            fail slew/func/SS: 78 pins over; worst _49833_/A 0.4837 ns (at most 0.32)
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routing check counted 22,122 markers where the router had left none.
Its note gives the cause: the ECO stage extracted parasitics and then wrote
its database, and extraction drops the router's patches. The stage now
writes the database before each extraction and changes nothing after the
last one. The DRC markers (16,119 judged, mostly missing M2 enclosure of V1
and corner spacing) and the four M2 wires missing from the GDS lie on the
same short M2 and M3 pieces and are expected to go with the patches.

Setup is met in every mode and corner (+12.4 ps at SS). The hold misses are
of two kinds. In ``func`` mode, 15 endpoints at FF, the worst the AXI read
data taken from the ``clk`` domain, miss by up to 14.3 ps. The flow repairs
hold with both corners loaded, and global routing ended at +4.1 ps there.
The worst of them shows the cause, the AXI tree's root delay: the
launching ``clk`` register is clocked at 196 ps, and the capturing
``axi_clk`` register at 260 ps, 182 ps of which are the twelve BUFx4 delay
cells at the AXI root::

    0.1961 ^ u_regs.ack_rdata_q[9]_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.1824 ^ axi_clk_delay_02473/Y (BUFx4_ASAP7_75t_L)
    0.2602 ^ u_axi.rdata_q[9]_reg/CLK (SDFHx1_ASAP7_75t_L)
    -0.0143   slack (VIOLATED)

The same imbalance fails the own tree-balance check below. In ``shift``
mode, ``scan_in[0]`` reaches the first AXI flop of chain 0 with
no hold margin, because the flow's SDC has no hold requirement on
``scan_in`` and the shift SDC is not used for repair.

The slew misses are the reset branch that drives the pixel output gates:
one BUFx24 drives 57 gates spread over 51 um along the east edge, and the
gates see 484 ps at SS. The drop misses its limit at the core's north edge,
50 um from the nearest VDD bump point.

Own checks of the same run: loop slack passed (+285 ps at SS with the
sign-off parasitics), scan shift passed. The floorplan, reserved-track and
clock-tree checks did not start (the script passed a shell function to
``env``), and the abstract check failed: ``write_abstract_lef`` bloats and
merges the M7 wires, so 2,269 M7 obstructions of the abstract covered
reserved tracks. Run by hand on the same database, the floorplan check
passed 14 of 14, the reserved tracks 5 of 5, and the clock-tree check
failed on the balance of the trees::

    FAIL  tree balance                 axi_clk mean arrival +55.9 ps from clk (limit 30 ps)

The AXI root delay was set to within 10 ps of the core tree at the
clock-tree stage with placement parasitics (-11.6 ps there). With routed
wires the core tree came out 56 ps faster than estimated.
``write_abstract_lef -bloat_factor 0`` writes a 69 MB abstract that passes
the abstract check; bloat factors of 1 and 3 left 86 and 744 M7 shapes on
reserved tracks.

Second full sign-off run
------------------------

``make signoff`` at commit 861132e reran the ECO (extraction and report
only, 89 s), the final stage and the views, then every check. Routing, DRC
and LVS now pass, and their pending rows were left with nothing to fail::

    FAIL  routing      6 of 7 items passed, 491 s
            fail pending/*: nothing fails under the pending row loupe_awb:routing: remove the row
    FAIL  drc          3 of 4 items passed, 522 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 20018 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  lvs          7 of 8 items passed, 286 s
    SIGNOFF FAIL loupe_awb (not signed off): 21 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical

The open checks kept the figures of the first run, since the layout is the
same. Own checks: loop slack (+285 ps), floorplan and chains (14 of 14),
reserved tracks (5 of 5), abstract, scan shift and the four-state run
passed; the clock-tree balance failed at +55.9 ps. The three pending rows
were then removed and the sign-off command run once more on the same
build, with ``--record``::

    SIGNOFF OPEN loupe_awb (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===================  ===================
Figure                             First run            Second run
=================================  ===================  ===================
routing markers                    22,122               0
DRC markers judged                 16,119               0
wires missing from the GDS         4                    0
setup, SS                          +12.4 ps             +12.4 ps
hold, func FF / shift SS           -14.3 / -88.1 ps     -14.3 / -88.1 ps
slew misses, SS                    78 pins              78 pins
IR drop, VDD                       3.56%                3.56%
=================================  ===================  ===================

Not run or not judged: the DRC deck's other 172 windows, the ECO's repairs
(off), and any rebuild of this layout at other thread counts.

AXI root delay in SLVT
----------------------

The hold misses in ``func`` mode and the trees' balance share one cause,
the twelve BUFx4 delay cells at the AXI root. A metal-free ECO step (commit
28f780d) swaps them to their SLVT twins, which have the same pins, so the
routed wires stay as they are. ``make signoff`` then ran again on that
build:

====================================  ===================  ===================
Figure                                Before (861132e)     After (28f780d)
====================================  ===================  ===================
axi_clk mean arrival from clk, SS     +55.9 ps             +8.7 ps
hold, func FF                         -14.3 ps, 15 ends    -2.9 ps, 6 ends
hold, func TT                         -6.8 ps              +3.4 ps
hold, shift SS                        -88.1 ps, 18 ends    -46.0 ps, 18 ends
setup, SS                             +12.4 ps             +12.4 ps
routing, DRC, LVS                     pass                 pass
====================================  ===================  ===================

::

    PASS  tree balance                 axi_clk mean arrival +8.7 ps from clk (limit 30 ps)
    SIGNOFF OPEN loupe_awb (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The remaining hold misses in ``shift`` mode start at the ``scan_in`` ports
and at a few AXI-domain registers. They and the slew misses need new cells,
which the ECO cannot place until its reroute keeps the routed wires (see
ECO reroute above).
