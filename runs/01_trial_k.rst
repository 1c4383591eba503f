Trial synthesis and placement, choice of K
==========================================

The first full synthesis of the complete RTL was run at K = 2, 3 and 4 with
``flow/synth.tcl`` (ABC mapping for delay at 1176 ps, LVT and SLVT, flops on
``DFFHQNx1``), from the RTL as it stood at 23:05 on the first day. The
parameter was changed only in a scratch copy of the top.

===  ======  ======  =====  ===========  ==========  ================
K    cells   flops   ICGs   cell area    SLVT share  macros
===  ======  ======  =====  ===========  ==========  ================
2    51,132  7,065   238    6,657 um2    18.3%       6
3    66,519  7,727   248    8,456 um2    18.0%       6
4    82,435  8,337   258    10,306 um2   17.6%       10
===  ======  ======  =====  ===========  ==========  ================

The plan is about 50,000 placed cells. Placement adds buffers and the scan
swap adds area, so K = 3 would place at about 67,500 cells (measured below)
and K = 2 at a little over 51,000. K = 2 comes nearest, so the design's
default is K = 2. The line memory stays four macros at K = 2, and every
review finding that can occur at K = 2 is tested there. DR-3 needs two stored
weights and can't occur at K = 2; it stays tested at K = 3 and K = 4 by
``tests/run_bench_k.sh``.

Placement at K = 3
------------------

``make place`` on the K = 3 netlist (synthesis 66,613 cells) gave, at SS with
5% OCV, ideal clocks and placement parasitics:

=======================  ==========
Figure                   Value
=======================  ==========
die                      194.5 x 129.7 um
starting utilization     53.0%
placed cells             67,506 (taps excluded)
SLVT share               17.7%
worst setup slack        -116.6 ps
total negative slack     -1028 ps
worst hold slack         +11.4 ps (ideal clocks)
placement run time       1562 s on 4 threads
=======================  ==========

The failing endpoints, from the placement report::

    u_front.s1_luma_q[10]_reg/D   1113.90 1230.47 -116.57 (VIOLATED)
    u_weight.s8_rem_q[32]_reg/D   1121.37 1166.37  -45.00 (VIOLATED)
    u_tile.s1_twist_u_q[11]_reg/D 1122.27 1144.68  -22.41 (VIOLATED)

The worst path starts at the skid count in ``u_in`` (fanout 25), goes through
the skid head multiplexer, and then forms the whole guide sum
77 R + 150 G + 29 B before the first register of ``u_front``. The second is a
radix-8 step of the division in ``u_weight``. The third is the window select
in the first stage of ``u_tile``. All three are fixed in the RTL, keeping
the stage counts; see the next record.

The report also showed one slew miss on a scan input, because every scan
input was tied to one constant cell before the chains are stitched.
