Closure build
=============

The build of commit 28f780d ended ``SIGNOFF OPEN`` with four checks open:
static drop, hold, clock-pin slew and signal slew
(``07_routed_build.rst``). Each class was traced to the stage where it
arose, every fix went into one rebuild from the power grid on, and the
results were judged at global routing before detailed routing started.
Placement, the clock tree and global routing ran at 8 threads, detailed
routing at 10.

Static drop
-----------

The worst drop of the old grid was at the north edge beside the SRAMs, in
the channel between ``u_line_ram0`` and ``u_line_ram1``, 50 um from the
nearest VDD feed point. A map of the old run's node voltages in 6 um bins
showed the drop growing from about 10 mV at the feed point row (y = 64.7 um)
to 22 to 25 mV at the top edge, and 4 to 8 mV even beside the south feed
points. M8 and M9 have 0.4 ohm a square, and with 1.6 um straps at a 10 um
pitch each rail's top metal had an effective 2.5 ohm a square in each
direction, so it carried most of the drop. Each M7 strap is one 32 nm wire,
so every M6 to M8 connection is a stack of two single cuts.

The grid was rebuilt on the routed database of commit 28f780d with the same
cells and activity, and the sign-off drop check was run on each version
(``signoff run --only ir`` with the database and the bump points of each
trial):

=====================================  ===========  ===========
Grid                                   VDD          VSS
=====================================  ===========  ===========
old: M7 9.984 um, M8 and M9 1.6/10 um  3.56%        3.01%
M7 at 4.992 um                         3.12%        2.65%
M8 and M9 1.8 um at 5.6 um             2.17%        2.06%
both                                   2.03%        1.76%
=====================================  ===========  ===========

The build uses both changes. M8 straps stay under 1.805 um, above which a
via from M7 needs two cuts, and keep the 1.0 um spacing of wide wires. The
feed-point model is unchanged: one point a rail every 50 um in both
directions, on the nearest M9 strap, which moved the points with the straps
(``scripts/bump_points.tcl``). The grid generator still leaves out 268 M2 to
M5 vias where an M5 strap straddles an SRAM halo's edge, beside
``u_grid_ram0`` and ``u_line_ram3``; those rows are fed by the neighbouring
straps, and the vias were not restored.

Clock trees and scan chains
---------------------------

Clock nets that drive only registers and clock gates are now cut into
groups of at most 16 within 40 um, each with a BUFx4. In this build 49
group buffers went onto 461 such nets. The worst clock-pin slew of the old
build sat on a gated branch of ``u_smooth_v`` whose BUFx12 drove sinks spread
over 93 um.

The AXI root delay is set to lead the core tree by 67 ps by placement
estimate, the shift measured between estimate and extraction in the old
build, and the repairs before routing add 67 ps of source latency to
``axi_clk``::

    clock: AXI tree -64.7 ps from the core tree at its registers, target -67.0 ps

The chains are stitched again after the tree, by clock leaf::

    restitch: 6106 of 6908 links share a clock leaf, against 1762 before. 1 change clock (1 before). The links span 24142 um (18887 um before).
    restitch: 6932 scan flops in 24 chains of 288 to 289, 803 clock leaves, 0 link buffers removed

The one link that changes clock runs from the last AXI flop to a core flop,
and is timed and repaired like the others.

=====================================  ============  ============
Tree stage hold repair                 old build     this build
=====================================  ============  ============
hold margin                            5 ps          10 ps
hold buffers, functional session       1,901         1,189
hold buffers, shift session            none          51
=====================================  ============  ============

A trial of the same tree stage without the reorder, on the old placement and
with the 10 ps margin, inserted 2,742 hold buffers. The shift session found
53 endpoints, all from ``scan_in`` to a chain's first flop, at -56.7 ps,
which the functional constraints never check.

Global routing
--------------

Global routing repairs as before, then cuts the reset leaf nets into groups
of at most 24 loads within 40 um (55 buffers on 96 nets), repairs slew and
capacitance on the final routes, and then setup and hold. The shift session
follows::

    grt: first pass overflow 0
    worst slack max 5.58
    worst slack min 10.02
    grt: overflow after repair 0
    hold: shift mode worst hold before 0.7 ps, after 10.0 ps, 10 cells added

The report lists no slew, capacitance or fanout violation at either corner.
Usage per layer after the last incremental route::

    M2              300496        137370           45.71%             0 /  0 /  0
    M3              508743        172219           33.85%             0 /  0 /  0
    M4              470190        115575           24.58%             0 /  0 /  0
    M5              488808         56429           11.54%             0 /  0 /  0
    M6              347938         61258           17.61%             0 /  0 /  0
    M7              242290          3709            1.53%             0 /  0 /  0

ECO stage
---------

The ECO's first trial (``07_routed_build.rst``) rebuilt every net and broke
untouched ones. Probes on the routed database of commit 28f780d, with the
trial's edit (the AXI swap, 63 new or resized cells, 119 nets), found two
causes:

- Extraction inside the ECO session rewrote the block's wires and dropped the
  router's patches. With it the router counted 602,612 markers at 30% of its
  first pass, and 658 without. Extraction now runs in a second OpenROAD
  session on the written database, and the ECO session only reads its SPEF.
- The routed database keeps all 509,439 guides of the global router, and the
  detailed router routes every net that has guides, whatever wires it has. Track assignment took 460,811 wires on the
  unchanged database. With the guides of untouched nets set aside it took
  1,245.

Unchanged cells are now locked while the new ones are legalized (63 cells
moved instead of 53,573 considered), and ``scripts/compare_wires.py``
compares every untouched net's wires in DEFs written before and after the
reroute. Two problems remain, so ``ECO_ROUNDS`` stays 0. Each router pass
still walks the whole die, and the first one took 34 minutes for 119 nets at
6 threads. And the router's own check found 471 violations on 203 nets of
the unchanged routed database when read back (mostly end-of-line keep-outs on
M2 and M3), where the router had ended with none and sign-off's routing
check counts none. The router cannot clear them on nets whose guides are set
aside: the trial's first pass ended with 1,657 markers. No ECO round with
new cells has therefore been completed, and no untouched-net comparison has
been made on the real design.

The ECO stage's one repair is the AXI root trim on the extracted database,
which swaps delay cells one at a time between LVT and SLVT and changes no
wire. On the routed database of commit 28f780d it swapped all twelve cells,
about 3.6 ps each, and stopped at +10.4 ps.

Detailed routing and sign-off
-----------------------------

Detailed routing took 2 h 50 min at 10 threads and ended with 0 markers
after seven passes. On the extracted database the AXI tree came out 14.3 ps
ahead of the core tree, not the 2.3 ps behind it that the 67 ps model
predicted, so its routed shift was about 50 ps this time. The ECO's trim
swapped three delay cells back to LVT, which left the trees 2.3 ps apart with
every delay cell LVT. Three paths from AXI write data to ``u_regs`` then
missed hold at FF by up to 2.6 ps, each through one SLVT inverter, and the
ECO swapped those inverters to LVT::

    clock: AXI tree -2.3 ps from the core tree at its registers, target +0.0 ps
    eco: _49625_ to LVT for hold at u_regs.cmd_wdata_q[19]_reg/D
    eco: _49624_ to LVT for hold at u_regs.cmd_wdata_q[20]_reg/D
    eco: _49627_ to LVT for hold at u_regs.cmd_wdata_q[17]_reg/D
    eco: before, worst setup 10.1 ps, worst hold -0.4 ps, 20 slew and capacitance violations

``make signoff`` (commit 31299df for every stage through routing and the
ECO) ended::

    SIGNOFF OPEN loupe_awb (not signed off): 25 passed; open: slack, clocks, electrical
    hold/func/FF fail -0.000372 ns, u_axi.w_data_q[19]_reg/QN to u_regs.cmd_wdata_q[19]_reg/D; 1 of 14366 endpoints miss
    hold/shift/SS fail -0.016239 ns, scan_in[22] to u_regs.dist_shift_q[2]_reg/SI; 2 of 14384 endpoints miss
    hold/shift/FF fail -0.00653 ns, scan_in[11] to u_tile.left_top_q[19]_reg/SI; 3 of 14384 endpoints miss
    slew/func/TT fail 113.64 ps (at most 60), u_smooth_v.slot1_data_q[46]_reg/CLK; 56 of 6932 pins over
    slew/func/SS fail 20 pins over; worst _51809_/A1 0.3934 ns (at most 0.32)
    capacitance/func/SS fail 1 pins over; worst _51881_/Y 23.69 fF (at most 23.04)

The own checks passed except the abstract: loop slack, floorplan and chains,
reserved tracks, clock trees, scan shift through the reordered chains and
the four-state run. The abstract check found one M7 router patch at
(84.800, 49.003) um, 27 nm past the end of its wire, outside the abstract's
obstructions. The ECO now keeps the router's patches, which the old build's
extraction had dropped. Each obstruction is now extended by one track pitch
along its track, and the rebuilt abstract passes (commit a30c481, run on
the same database after ``make signoff``).

=================================  ===================  ===================
Figure                             28f780d              closure build
=================================  ===================  ===================
Setup, SS                          +12.4 ps             +10.1 ps
Hold, func FF                      -2.9 ps, 6 endpoints -0.4 ps, 1 endpoint
Hold, shift SS                     -46.0 ps, 18         -16.2 ps, 2
Clock-pin slew, TT                 81.1 ps, 46 pins     113.6 ps, 56 pins
Signal slew, SS                    484 ps, 78 pins      393 ps, 20 pins
Capacitance                        none over            1 pin, 23.69 fF
Static drop VDD, VSS               3.56%, 3.01%         2.03%, 1.71%
Placed cells                       53,508               52,967
Hold cells (all stages)            1,995                1,350
Power, workload                    36.9 mW              37.0 mW
=================================  ===================  ===================

The five worst setup paths at SS:

=======  ========================================================  ===========================================
Slack    Path                                                      Limited by
=======  ========================================================  ===========================================
+10.1    ``u_weight.s2_dist_carry_q[0]`` to ``s3_e_q[4]``            22 cells of the weight unit's stage 3, one
                                                                   OR3x1 driving a 15.7 fF wire
+10.5    ``u_weight.s2_dist_carry_q[0]`` to ``s3_e_q[5]``            the same cone
+11.5    ``u_rst_sync.stage2_q`` to ``pix_out_b[2]``                 the reset tree and output gate against the
                                                                   530 ps output budget
+11.9    ``u_rst_sync.stage2_q`` to ``pix_out_g[11]``                the same
+12.5    ``u_rst_sync.stage2_q`` to ``pix_out_r[4]``                 the same
=======  ========================================================  ===========================================

What stays open, and why
------------------------

- Clock-pin slew: every one of the 56 pins is on the ``u_smooth_v`` slot0 and
  slot1 gated branches, where a BUFx12 drives 10 to 14 registers spread over
  92 um. The split skipped those nets because the tree builder had also hung
  dummy loads with open outputs on them. Commit 9411bb7 lets dummy loads
  stay on a split net; run on this build's clock-tree database, the split
  then takes those four nets into 3 to 5 groups each. It has not been
  through a full build.
- Signal slew: five nets where one INVx1 drives five gates spread over
  111 um. The final global-route repair saw them under the limit, and the
  extracted wires put them over. Fixing them needs buffers, which the ECO
  cannot yet add.
- Hold in shift mode: the scan inputs of chains 11 and 22, which the
  shift-mode repair at global routing left at +10 ps or more by estimate,
  miss by up to 16.2 ps once extracted. The 10 ps hold margin is too small
  for these port paths: from global-route estimate to extraction, hold fell
  by up to 26 ps on them and by up to 8 ps on register paths (after the AXI
  trim's own 4.6 ps). Fixing them also needs cells.
- Hold in functional mode: one path at -0.4 ps, with no SLVT cell left on it.

Not checked in this run: the abstract in a top-level router, the ECO with new
cells on the real design, and DRC outside the deck's sampled windows (see
the seed runs below).

DRC on further windows
----------------------

The sign-off deck runs on 44 of the die's 216 windows per run. On the final
database of the closure build the ``drc`` check ran again with four further
seeds (``signoff run signoff/loupe_awb.toml --only drc --seed N``). The five
draws covered 125 distinct windows, counted by each window's lower-left
corner as read from its clipped GDS:

=========  ========  ===========================================================
Seed       Windows   Result
=========  ========  ===========================================================
default    44        pass
11         44        fail: 8 markers of V7.M7.EN.1
12         44        fail: 6 markers of V7.M7.EN.1
13         44        fail: 6 markers of V7.M7.EN.1
14         44        fail: 4 markers of V7.M7.EN.1
=========  ========  ===========================================================

Every marker is a V7 cut at the end of an M7 strap at the core's south edge
(y = 2.28 um, x = 92.11, 97.10, 102.10, 107.09, 127.06, 137.04, 157.01 um and
others), where the strap needs 11 nm of M7 beyond the cut. The grid
generator trimmed each M7 strap to the outermost M8 strap it joins, so the
VSS straps began at y = 2.260 um, flush with the via array there, and the
VDD straps ended at y = 113.260 um, flush with the top array. The power
grid stage now runs the M7 straps to the die's edges. Run on this build's
floorplan, the power grid stage then gave straps from 0 to 119.012 um with
the same via arrays. This has not been through a full build, so the
closure build's database keeps the markers.
