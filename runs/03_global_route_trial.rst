Global routing trial on the placed database
===========================================

A trial, outside the committed flow, to judge the placed design of
``02_placement.rst`` (RTL cf6b642, flow 18a97c7) at global route before a
routing stage is written. The session read the placed database, the SDC and
the kit's RC, set signal layers M2 to M7 with a 0.3 adjustment, ran
``global_route`` and timed with global-route parasitics. Clocks were ideal.
The script was not committed; the routing stage of the flow will take its
place.

The router needed extra iterations and then ended with no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              420503        155180           36.90%             0 /  0 /  0
    M3              562241        150260           26.73%             0 /  0 /  0
    M4              420534         70741           16.82%             0 /  0 /  0
    M5              439499         23930            5.44%             0 /  0 /  0
    M6              336818         55495           16.48%             0 /  0 /  0
    M7              240632           309            0.13%             0 /  0 /  0
    Total          2420227        455915           18.84%             0 /  0 /  0

=======================  ================  =================
Figure                   placement         global route
=======================  ================  =================
worst setup slack        +34.8 ps          -122.4 ps
total negative slack     0                 -4393 ps
overflow                 --                0
wire length              --                346,240 um
=======================  ================  =================

The failing endpoints are again the pixel outputs, on the path from the
reset synchronizer through its buffer tree to the AND gate after each output
flop. Routed, two of the tree's buffers drive long wires (154 ps and 252 ps
stages)::

    v u_rst_sync.stage2_q_reg/QN (SDFHx4_ASAP7_75t_L)    54.5
    v load_slew2042/Y (BUFx24_ASAP7_75t_SL)              85.8
    v load_slew2040/Y (BUFx24_ASAP7_75t_SL)             240.3
    ...
    v load_slew2033/Y (BUFx24_ASAP7_75t_SL)             619.6
    pix_out_r[5] (output)   611.00  730.78 -119.78 (VIOLATED)

Diagnosis: one net carries the synchronized reset to every register of the
``clk`` domain and to the output gates, so the output gates sit at the far
end of a tree that is sized for slew, not for the 611 ps output budget.
Decision for the routing stage: repair setup after global routing, and give
the output gates a branch of their own, either by a registered reset copy
per unit behind the synchronizer (which moves the reset windows of the
interface by one edge) or by buffering that branch apart in the flow.
