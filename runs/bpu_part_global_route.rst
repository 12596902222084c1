Partition at global route
=========================

The partition was routed globally from the kept clock tree
(``make -f flow/route.mk part-route-global``) with the platform's layer adjustment of
0.25 on M2 to M6. The router needed two extra passes, then had no overflow
after each of its three runs (the first, after repair_design and after
repair_timing)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              264142         63192           23.92%             0 /  0 /  0
    M3              342753         81639           23.82%             0 /  0 /  0
    M4              262448         35846           13.66%             0 /  0 /  0
    M5              327586         21312            6.51%             0 /  0 /  0
    M6              274572         32825           11.95%             0 /  0 /  0
    Total          1471501        234814           15.96%             0 /  0 /  0

Usage stays near the trial route's 15% from before the tree, so the stock
adjustment was kept and the run went on to detailed routing. Repair on the
global route's parasitics found no setup miss and 110 hold misses, mended by
123 buffers.

The worst setup path runs from ``lookup_tag_set[0]`` to the enable of
``u_weights.g_table[0].u_sram.u_gate.u_cell`` (+113.6 ps), since the gates now
stand at the SRAM's pin edge, and the next from ``result_sum[10]`` to its port
(+114.4 ps). The worst hold path ends at a buffer register
(``u_buffer.entry_tag_useful_enable[6][4]``, +17.7 ps with the 10 ps
uncertainty).

=============================  ==============  ==================
Figure                         After the tree  After global route
=============================  ==============  ==================
Setup slack (slow)             +128.8 ps       +113.6 ps
TNS                            0               0
Hold slack (fast)              +18.3 ps        +17.7 ps
Hold slack (slow)              +46.4 ps        +51.1 ps
Overflow                       -               0
Flop clock mean arrival        312.0 ps        326.4 ps
SRAM clock arrivals            286.5 to 297.6  296.7 to 313.9 ps
Worst clock slew (slow)        52.4 ps         66.4 ps
Cells                          19,268          19,391
Cell area                      2,265 um2       2,274 um2
=============================  ==============  ==================

The worst slew at global route is on ``clknet_1_0__leaf_clk``, whose loads are
the buffers in front of the clock gates, not register clock pins.
