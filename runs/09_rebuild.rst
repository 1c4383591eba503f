Rebuild with port hold margin and adding ECO
============================================

The closure build (``08_closure.rst``) ended ``SIGNOFF OPEN`` with hold,
clock-pin slew and signal slew open. Its fixes, and the measured shift of the
AXI tree, went into one rebuild from the power grid on with the flow of
commit 412da7c. Placement, the clock tree and global routing ran at 8
threads, detailed routing at 12, the ECO, final stages and views at 8.

What changed before the rebuild
-------------------------------

======================================  =====================================================
Change                                  Reason from the closure build
======================================  =====================================================
Clock nets with dummy loads are split   The ``u_smooth_v`` slot0 and slot1 gated branches
(commit 9411bb7)                        carried 113.6 ps clock-pin slew at TT; their nets
                                        had been skipped
M7 straps run to the die's edges        V7.M7.EN.1 at the strap ends in four further DRC
(commit 9ca8fe2)                        draws
Input ports get 20 ps more hold margin  Scan-input paths lost up to 26 ps of hold from
in the repairs before routing           global-route estimate to extraction
Last routed electrical repair keeps     Five INVx1 nets met 320 ps by estimate and reached
20% slew and 10% capacitance margin     393 ps once extracted
AXI routed shift 50 ps, not 67          Measured 50.4 ps in the closure build
======================================  =====================================================

Clock tree and global routing
-----------------------------

The split now takes the slot0 and slot1 nets too::

    trees: clknet_2_3_0_u_smooth_v.slot1_gclk, 11 loads over 93.3 x 37.0 um, split into 4 groups
    trees: clknet_2_2_0_u_smooth_v.slot0_gclk, 14 loads over 91.7 x 20.2 um, split into 5 groups
    trees: 118 clock group buffers added on 832 register nets
    clock: AXI tree -53.1 ps from the core tree at its registers, target -50.0 ps
    restitch: 6070 of 6908 links share a clock leaf, against 1741 before. 1 change clock (1 before).

The last electrical repair on the global routes, now with its margins, found
128 nets under the tighter targets, resized 61 cells and added 134 buffers
(the closure build: 1 net, 2 buffers). Global routing ended with no
overflow, setup +8.5 ps and hold +10.0 ps by estimate (hold counted with the
ports' extra 20 ps), and no slew, capacitance or fanout violation.

=====================================  ============  ============
Hold buffers by stage                  closure       this build
=====================================  ============  ============
tree, functional session               1,189         1,336
tree, shift session                    51            41
global routing, functional sessions    100           93
global routing, shift session          10            23
=====================================  ============  ============

Detailed routing took 1 h 45 min at 12 threads and ended with 0 markers
after seven passes (first pass 14,936, then 2,371, 1,689, 115, 5, 2, 0).

ECO with new cells
------------------

The ECO stage can now add cells. A round repairs on the extracted wires,
legalizes only new and resized cells, and routes only the nets it changed,
in a second OpenROAD session read from a DEF in which every other net is
held as special wiring. The new wires are copied back, and the router's own
checker runs in 15 um tiles along them, since the router does not check its
corner-spacing rule against special wiring. The specification, section
Routed-design ECO, describes the stage.

Trial on the closure database. Before the rebuild finished, the route was
tried on copies of the closure build's routed database with
``scripts/eco_route_demo.tcl``, which runs the same steps phase by phase in
sessions of their own:

==================================  =====================  =====================
Figure                              hold margin 5 ps       hold margin 7 ps
==================================  =====================  =====================
Hold buffers added                  12                     42
Nets routed again                   24                     84
Scratch route, 3 or 4 threads       151 s, 2.8 GB          232 s, 4.4 GB
Router markers                      0                      0
New checker markers                 0                      4, then 1, then 0
Untouched nets changed              0 (limit 0)            0 (limit 0)
Changed nets connected              24 of 24               84 of 84
Sign-off ``drc`` and ``lvs``        pass, pass             pass, pass
Extracted hold after the round      +5.2 ps                -5.4 ps
==================================  =====================  =====================

In the second trial the hold repair's estimate of a split net gave +7.0 ps
where extraction gave -5.4 ps; the stage's next round would see it. A
broken splice, with one via removed from a routed net, read as open and as
changed.

On this build. The first run of the stage stopped after three routes, with
the same eight checker markers each time. The checker keeps the design it
first read for later calls in the same session, so it kept seeing the wires
of the first route. Each check now reads a fresh copy in a session of its
own, and a marker counts as new only where none of the same type, layer and
box was there before the repair (the checker finds 354 markers in the 26
tiles along the touched nets before any change). The wire comparison also
flagged VDD and VSS as open, because their entries among the nets list the
new cells' supply pins without wires; it now leaves the supplies out, and
its self-test has a supply net that the old comparison fails (commit
c7031e8). The stage then ran::

    clock: AXI tree -8.8 ps from the core tree at its registers, target +0.0 ps
    eco: before, worst setup -1.2 ps, worst hold -5.0 ps, 1 slew and capacitance violations
    eco: round 1, 25 cells added, resized or moved, 51 nets to route again
    eco route: 8 new markers on changed nets, 0 markers that were there before
    eco route: attempt 1 left 8 markers, routing 4 nets again
    eco route: 0 new markers on changed nets, 0 markers that were there before
    WIRES PASS 50 nets routed again, 0 untouched nets changed
    eco: after round 1, worst setup 6.5 ps, worst hold 5.4 ps, 0 slew and capacitance violations

Every delay cell at the AXI root was already LVT, so the trim could not slow
that tree further. Its routed shift was 44.3 ps this time (67.5 and 50.4 ps
in the two builds before).

Sign-off of that database
-------------------------

``make signoff`` on the database of commit c7031e8 ended::

    SIGNOFF FAIL loupe_awb (not signed off): 25 passed; failed: electrical; open: slack, clocks
    pending/* fail: nothing fails under the pending row loupe_awb:electrical: remove the row
    hold/shift/SS fail -0.026327 ns, scan_in[4] to u_weight.g_exp[55].entry_q[15]_reg/SI; 3 of 14384 endpoints miss
    hold/shift/TT fail -0.019133 ns, same path
    hold/shift/FF fail -0.017953 ns, same path
    slew/func/TT fail 67.74 ps (at most 60), u_smooth_v.slot0_data_q[0]_reg/CLK; 13 of 6932 pins over

Signal slew and capacitance now pass, and so does hold in functional mode at
every corner. Setup is +6.5 ps at SS. Static drop is 2.04% on VDD and
1.71% on VSS, and power 37.1 mW on the workload. DRC, LVS, routing,
equivalence, gate simulation, crossings and the rest pass. The own checks
pass: loop slack +283 ps, floorplan and chains (SLVT 16.1% of 53,338
cells), reserved tracks, clock trees (``axi_clk`` mean -11.0 ps from
``clk``), the abstract (75 kB) and its self-test, scan shift and the
four-state run.

Causes of what stayed open:

- Hold in shift mode. The failing path runs from ``scan_in[4]`` through one
  BUFx2 to a chain's first flop, with no hold buffer. Its capture clock
  arrives 61 ps after that of the register that sign-off's port budget
  counts from. The flow reads its constraints, and so picks that register,
  before any wire is estimated (in the shift session after global routing,
  the constraints are read before the global route), so it counted from
  another register and saw the path 56 ps better than sign-off did. The 20 ps
  of extra port margin could not cover that.
- Clock-pin slew at TT. One leaf net of the slot0 branch, a BUFx12 driving
  13 registers and a dummy load over 25 x 22 um, has 14.8 ps at the
  driver and up to 67.7 ps at the registers (71.2 ps at SS). The wire sets
  the edge; the split bounds only nets wider than 40 um.

ECO for the scan inputs and the slow clock net
----------------------------------------------

The ECO now reads its constraints once the extracted wires are in, as
sign-off does, and gives the scan inputs the hold check of shift mode, which
the functional constraints leave out. Its view of hold then matched
sign-off's port budgets (-24.4 ps before the round, sign-off -26.3 ps at SS).
It also splits clock nets whose registers see more than 57 ps of slew at SS
(71.2 ps at SS stood against 67.7 ps at TT on the failing net), and where
the scratch router leaves a marker against a held net, it frees that net's
wires and routes it with the changed ones. Only the nets so freed may
change among the untouched ones, and the comparison names them. The stage
ran (commit e548d59)::

    eco: before, worst setup -1.2 ps, worst hold -24.4 ps, 1 slew and capacitance violations, 2 clock nets over 57 ps at their registers
    trees: clknet_2_0_0_u_smooth_v.slot0_gclk, 14 loads over 24.7 x 21.6 um, split into 5 groups
    trees: clock_split_1002563, 6 loads over 21.0 x 36.5 um, split into 4 groups
    eco: round 1, 44 cells added, resized or moved, 82 nets to route again
    eco route: attempt 1 left 1 router markers, routing 2 nets again with 1 held nets freed
    eco route: attempt 2 left 10 markers, routing 6 nets again
    eco route: 0 new markers on changed nets, 0 markers that were there before
    WIRES PASS 81 nets routed again, 1 untouched nets changed
    eco: round 1, 1 held nets freed by the router's markers: net2073
    eco: after round 1, worst setup 6.5 ps, worst hold 5.4 ps, 0 slew and capacitance violations, 0 clock nets over 57 ps at their registers

The round added 27 hold buffers, 5 electrical repair buffers and 9 clock
group buffers, and resized 3 cells. The router's one marker was a short on
M2 between the split clock net and the held net ``net2073``. The scratch
route, checks and reroutes took 815 s at 8 threads.

Sign-off
--------

``make signoff`` on the database of commit e548d59 then failed only on the
pending rows, which had nothing left under them::

    pending/* fail: nothing fails under the pending row loupe_awb:electrical: remove the row
    pending/* fail: nothing fails under the pending row loupe_awb:slack: remove the row
    pending/* fail: nothing fails under the pending row loupe_awb:clocks: remove the row

With the rows removed (commit 181eb0a), ``make signoff`` reran no stage and
ended::

    SIGNOFF PASS loupe_awb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed: loop slack +283 ps, floorplan and chains (SLVT
16.1% of 53,357 cells), reserved tracks, clock trees (``axi_clk`` mean
11.1 ps ahead of ``clk``), the abstract (75,085 bytes) and its self-test,
scan shift through the reordered chains, and the four-state run.

=================================  ====================  ====================
Figure                             closure build         this build
=================================  ====================  ====================
Setup, SS                          +10.1 ps              +6.5 ps
Hold, func FF                      -0.4 ps, 1 endpoint   +5.4 ps
Hold, shift SS                     -16.2 ps, 2           +7.7 ps
Clock-pin slew, TT                 113.6 ps, 56 pins     40.3 ps
Signal slew, SS                    393 ps, 20 pins       276 ps (limit 320)
Capacitance                        1 pin, 23.69 fF       16.64 fF worst
Static drop VDD, VSS               2.03%, 1.71%          2.04%, 1.71%
Placed cells                       52,967                53,357
Hold cells (HB1 to HB4, final)     1,350                 1,520
Power, workload                    37.0 mW               37.2 mW
=================================  ====================  ====================

The five worst setup paths at SS:

=======  ========================================================  ===========================================
Slack    Path                                                      Limited by
=======  ========================================================  ===========================================
+6.5     ``u_weight.s2_dist_sum_q[10]`` to ``s3_e_q[28]``            23 cells of the weight unit's stage 3, a
                                                                   MAJx2 carry chain into an OR3x1 and OAI21x1
+9.7     ``u_weight.s2_dist_sum_q[10]`` to ``s3_e_q[29]``            the same cone
+11.7    ``u_weight.s9_luma_q[3]`` to ``u_smooth_h.s1_ah_q[3]``      24 cells from the weight unit's last stage
                                                                   into the horizontal smoother's first
+15.2    ``u_weight.s2_dist_cin_q[0]`` to ``s3_e_q[2]``              22 cells of the stage-3 cone
+18.6    ``u_weight.s9_luma_q[3]`` to ``u_smooth_h.s1_ah_q[4]``      the same cone as the third
=======  ========================================================  ===========================================

Each is a register-to-register path inside the RTL's pipeline stages; none
runs through the ECO's new cells. The output budget paths of the closure
build (+11.5 ps) now have +62 ps.

DRC on further windows
----------------------

The sign-off deck runs on 44 of the die's 216 windows per run. On the
release database the ``drc`` check ran with four further seeds
(``signoff run signoff/loupe_awb.toml --only drc --seed N -j 3``). Each
window was placed on the die's 18 x 12 grid by the centre of its smallest
layer extent in the clipped GDS; the five draws covered 124 distinct
windows:

=========  ========  ==================================
Seed       Windows   Result
=========  ========  ==================================
default    44        pass (``make signoff``, 181eb0a)
11         44        pass, 693 s
12         44        pass, 692 s
13         44        pass, 686 s
14         44        pass, 693 s
=========  ========  ==================================

In the closure build the same four seeds each failed V7.M7.EN.1 at the ends
of M7 straps; with the straps now run to the die's edges none does.
