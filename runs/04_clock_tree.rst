Clock trees and their first timing repair
=========================================

The first runs of the clock-tree stage (``flow/cts.tcl``) on the stitched
placement. The tree builder ran with BUFx12 at the root, BUFx4, BUFx8 and
BUFx12 in the tree and clock wires estimated on M5. The SRAM clock pins are
taken off the net before the tree is built and joined to it afterwards. The
AXI tree is then delayed at its root until its mean arrival at the registers
lies within 10 ps of the core tree's, the SDC is read again with the trees
built, and setup is repaired at SS and hold at FF with ``scan_en`` free, so
that the scan links are repaired too. Timing is with placement parasitics.

First run: 8,268 hold buffers
-----------------------------

The first run hung each SRAM on the nearest tree buffer that drives flops,
and repaired hold with a 15 ps margin. It met setup (+12.5 ps) and hold
(+8.0 ps) but added 8,268 hold buffers, 5.5% of the cell area::

    [INFO RSZ-0046] Found 5635 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -87.548 | -24866.059 | u_smooth_v.u_line_ram3.u_mem/wd_in[21]
        final |       0 |    8268 |            0 |    +5.5% |  15.000 |   0.000 | u_tile.g_start[0].next_word_q[20]_reg/SI
    [INFO RSZ-0032] Inserted 8268 hold buffers.

Counting the loads of the new buffers gave 3,588 scan inputs (SI), 261 SRAM
inputs and chains of buffers behind them. Two causes stood out:

- The SRAMs sat 33 to 58 um from the nearest flop-driving buffer, which was
  a mid-level node, and their clocks arrived 80 to 110 ps after the
  registers' mean (474 and 502 ps against 392 ps at SS). With the SRAM's
  50 ps hold time, a write path from a gated register needed up to 14
  buffers (``slot0_data_q[21]`` to ``wd_in[21]``, 20 ps slack after 14
  BUFx2).
- A scan link is a QN-to-SI wire. At FF the flop's clock-to-QN is about
  30 ps and the SI hold time up to 12 ps, so with 8 ps of hold uncertainty a
  15 ps margin left nearly every link short.

Fix and second run
------------------

Each SRAM now gets a BUFx8 beside its clock pin, fed from the core-tree
buffer whose arrival, plus 1 ps per um of wire, best fits 100 ps ahead of
the registers' mean. An earlier SRAM clock helps both the hold of its
inputs and its read paths, the longest from any register, and its write
paths keep most of a period. The hold margin went to 5 ps, and the kit's
delay cells (HB1xp67 to HB4xp67) are freed for the hold repair alone.

=============================  ====================  ====================
Figure                         first run             second run (flow)
=============================  ====================  ====================
hold buffers                   8,268                 1,901
cell area added by hold        5.5%                  about 1.7%
worst setup slack, SS          +12.5 ps              +12.3 ps
worst hold slack, FF           +8.0 ps               +2.9 ps
design area                    11,595 um2 (59%)      11,187 um2 (57%)
mean arrival clk / axi_clk     392.2 / 397.9 ps      418.6 / 422.4 ps
AXI root delay buffers         10                    12
=============================  ====================  ====================

The second run's SRAM nodes arrive at 117 to 219 ps at SS, and the long
wires to them load the trunk, which moved the core tree's mean from
392 ps to 419 ps. That shift is common to all registers and the port
budgets count from the mean. The tree builder itself added 60 delay
buffers to balance the ungated registers against the branches behind the
clock gates, which are four levels deep before their own trees.

The second run is the flow of commit 915192b, at 8 threads. A run of the same script at 6 threads gave 1,700
hold buffers and +1.6 ps of hold, so the figures are kept for a pinned
thread count only. Not done: the scan chains are not reordered by clock
leaf, which would leave a link across leaves only where a chain changes
leaf.
