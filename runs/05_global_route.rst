Global routing
==============

The global-routing stage (``flow/grt.tcl``) on the clock-tree database of
``04_clock_tree.rst`` (commit 915192b).
Signals route on M2 to M7 with a 0.25 adjustment on every layer, and the
reserved M7 tracks carry the floorplan's obstructions. After a first route
the stage repairs slew and capacitance, then setup at SS and hold at FF, each
followed by an incremental reroute and legalization. Timing is with
global-route parasitics, func mode, ``scan_en`` free.

The first route had no overflow and missed setup by 83.9 ps::

    M2              452662        168181           37.15%             0 /  0 /  0
    M3              610532        171813           28.14%             0 /  0 /  0
    M4              470190         85247           18.13%             0 /  0 /  0
    M5              488808         34630            7.08%             0 /  0 /  0
    M6              347938         50891           14.63%             0 /  0 /  0
    M7              245572           709            0.29%             0 /  0 /  0
    Total          2615702        511471           19.55%             0 /  0 /  0
    grt: first pass overflow 0
    worst slack max -83.86
    worst slack min -12.79

Slew repair inserted 107 buffers on 54 nets, which left the horizontal
loop's ``s1_ah_q`` registers 34 ps short. Setup repair then resized 83 cells
(57 of them to a faster Vt) and hold repair added 131 buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -34.083 |   -13274.2 |    -1223.2 |     79 | u_smooth_h.s1_ah_q\[4\]_reg/D
    final |       2 |      83 |        1 |      0 |     0 |    +0.0% |    7.245 |   -13121.4 |        0.0 |      0 | u_smooth_h.s1_ah_q\[4\]_reg/D
    [INFO RSZ-0032] Inserted 131 hold buffers.

======================  ==============  ==============
Figure                  first route     after repair
======================  ==============  ==============
overflow                0               0
wire length             378,605 um      384,830 um
worst setup slack, SS   -83.9 ps        +7.3 ps
total negative slack    --              0
worst hold slack, FF    -12.8 ps        +5.0 ps
design area             --              11,218 um2 (57%)
======================  ==============  ==============

The reset path to the pixel outputs, which failed the global-route trial of
``03_global_route_trial.rst`` by 122 ps, no longer appears among the worst
paths: placement now gives the output gates a reset branch of their own. M7
carries 0.3% of the demand, so the reserved tracks cost the routing nothing
at this size. Detailed routing started from this database with no overflow
and setup met.
