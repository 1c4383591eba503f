Detailed routing, first run
===========================

The first run of the detailed-routing stage (``flow/route.tcl`` of commit
b658278) on the global-routed database of ``05_global_route.rst``. It ran at
8 threads with up to 64 router iterations, followed by filler placement.

The router reached 0 markers in its eighth iteration, after 2 h 59 min and
a peak of 20.3 GB. The first iterations walk the whole die, and the
seventh, a "stubborn tiles" iteration that cleared the last 4 spacing
markers on M2 and M4, walked it again for 29 minutes.

=========  ===========  =========  =============================
Iteration  Elapsed      Markers    Largest groups
=========  ===========  =========  =============================
0          31 min 42 s  18,212     eolKeepOut on M2 (4,890)
1          40 min 54 s  3,265      eolKeepOut on M2 (828)
2          32 min 22 s  2,610      --
3          22 min 31 s  224        --
4          8 min 26 s   16         --
5          7 min 43 s   4          --
6          6 min 20 s   4          Metal Spacing on M2, M4 (2, 2)
7          29 min 24 s  0          --
=========  ===========  =========  =============================

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:20:24, elapsed time = 02:59:27, memory = 17221.07 (MB), peak = 20332.76 (MB)
    Total wire length = 299336 um.
    Total wire length on LAYER M7 = 717 um.
    Total number of vias = 561597.
    [ERROR DPL-0050] No fillers found for SLVTN.

Filler placement then stopped the stage: the script named only the LVT
fillers, and rows that hold SLVT cells need SLVT fillers. The stage wrote its
database only at the end, so the routed database was lost, and no ECO,
final database, GDS or sign-off run followed in this session.

Fix
---

The stage now writes ``8_1_droute.odb`` straight after the router, places
LVT and SLVT fillers (a trial on the global-routed database placed 275,770
fillers with a clean ``check_placement``), and bounds the router at 12
iterations, so a run that stalls on a few markers ends in about four hours
and leaves them to the ECO stage and the routing check. The ECO stage's own
reroute stops after 10 iterations.

Not checked: the fixed stage has not run end to end, and the routed
database's timing, DRC, LVS and static drop are unknown.

Sign-off checks on the global-routed database
---------------------------------------------

While the router ran, the sign-off checks that need no routed wires were run
on ``7_grt.odb`` through a copy of the configuration whose ``files.odb``
names that database (a preview, not a sign-off run)::

    PASS  size         2 of 2 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 25 s
    PASS  placement    4 of 4 items passed, 8 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  macros       11 of 11 items passed, 28 s
    PASS  crossings    3 of 3 items passed, 50 s
    PASS  gatesim      20 of 20 items passed, 120 s
            note: not a full proof: 2 of 21385 compare points rest on 20000 random cycles (u_tile.s2_bot_q[49], u_tile.s2_top_q[49])

The last note is from ``rtl``, which passed. Structure had first failed on 7
constant outputs and 8 unread inputs, all register-map bits that no register
holds, which are now listed under ``[[allow]]`` with their reason. The
timing checks could not run there (``extraction found no routed net``).
