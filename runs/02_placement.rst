Placement at K = 2
==================

Flow ``make place`` from the RTL of commit cf6b642 (shortened front end,
weight and tile paths) with the flow of commit 18a97c7. SS corner, 5% OCV, 35 ps uncertainty,
ideal clocks, wires estimated from placement, scan flops in place.

First run: no setup repair
--------------------------

The first run repaired slew, capacitance and fanout only. Every failing
endpoint was a pixel output::

    pix_out_b[2] (output)   611.00  688.84  -77.84 (VIOLATED)
    pix_out_b[11] (output)  611.00  688.32  -77.32 (VIOLATED)

The path starts at the reset synchronizer's last flop, which reaches every
register of the ``clk`` domain and the AND gate behind each output flop.
Slew repair had built that net as a chain of nine ``BUFx24`` stages, 584 ps
from the flop to the AND gates, which leaves nothing of the 611 ps that the
output budget gives (1176 - 35 - 530)::

    v u_rst_sync.stage2_q_reg/QN (SDFHx4_ASAP7_75t_L)   64.5
    v load_slew4177/Y (BUFx16f_ASAP7_75t_L)             107.7
    ...
    v wire4167/Y (BUFx24_ASAP7_75t_L)                   584.3
    ^ _59724_/Y (NOR2x1_ASAP7_75t_L)                    611.9
    ^ output112/Y (BUFx2_ASAP7_75t_L)                   682.2

Fix: a setup repair at placement, after the slew repair and before
legalization, which rebuffers the critical branches of that net. Gate
cloning is left out, because the clones it made in a trial broke the slew
limit on 17 pins.

Second run: setup repair
------------------------

=========================  ==============  ==============  ==============
Figure                     slew repair     setup repair    without cloning
=========================  ==============  ==============  ==============
worst setup slack          -77.8 ps        +18.8 ps        +34.8 ps
total negative slack       -2732.5 ps      0               0
worst hold slack (ideal)   +11.0 ps        +11.0 ps        +11.0 ps
slew and cap violations    0               17              0
placed cells (no taps)     49,657          49,664          49,660
SLVT share                 16.9%           17.0%           17.1%
utilization at start       53.01%          53.01%          53.01%
place stage run time       692 s           774 s           741 s
=========================  ==============  ==============  ==============

The last column is the committed flow.

On the database with setup repair the floorplan check passed all nine of its checks
(the scan chain check is skipped until the chains are stitched), the
horizontal loop's worst register-to-register setup slack was +303 ps
(``u_smooth_h.h_weight_q[4]`` to ``h_weight_q[8]``, 10 loop paths), and
``signoff run --early`` passed lock, placement (taps), exceptions,
constrained and sdc.

Not checked at this stage: hold with real clocks, routing congestion, scan
chains, and anything after the clock tree.

Head of the placement report of the committed flow::

    Placement of loupe_awb at SS with OCV, func mode (constraints/func.sdc)
    worst slack max 34.81
    worst slack min 11.04
    tns max 0.00
    Design area 10647 um^2 54% utilization.
    
    cells 49660 (taps excluded), SLVT 8468 (17.1%)
    
    Slew, capacitance and fanout violations (0, scan inputs on the tie-low net left out)
    max slew
    
    Pin                                    Limit    Slew   Slack
