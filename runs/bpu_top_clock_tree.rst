Top clock tree built by the flow's own scripts (clk-study, top-10)
==================================================================

The routed top-9 missed sign-off's port skew (72.7 ps at SS against
62.5 ps) and setup (-53.2 ps) on paths behind one repeater whose wire reached
four loads far apart, with 214 ps of slew at its loads. With the new
clock-path limit of 75 ps, 8 pins of top-9's tree were over at every corner
(``scripts/layout_targets.py`` on top-9 with sign-off's parasitics).

Cause
-----

The tree builder's branches do not fit the narrow column. Its third-level
buffers stood up to 100 um from their leaf buffers, and the earlier fix,
moving each such buffer to the centre of its loads, stretched the nets
above it instead. Sign-off's extraction then gave about twice the slew that
the flow's placement estimate showed on those nets (105 against 214 ps).

Study
-----

Every study run started from top-9's placed database (old outline) and ran
the clock tree stage alone at 4 threads (``build/clk_study``). Slews are the
flow's placement estimate at the slow corner after the post-tree upsizing;
arrivals are register clock pins at the slow corner, with the partitions
counted at their pin plus 271 ps.

=====  ======================================================  =================  ===============================
Run    Tree                                                    Worst clock slew   Result
=====  ======================================================  =================  ===============================
A      tree builder, branch buffers left in place              136 ps             4 nets need repeaters
B      as A, buffers every 20 um, clusters of 12 in 20 um      136 ps             no better
C      as A, two clustering levels, levels balanced            106 ps             stopped
E      own trees, binary, 30 um segments                       51 ps              partitions 585 ps, registers
                                                                                  413 to 471 ps before balancing
E2     own trees, partition pairs on 50 um segments            51 ps              after balancing: registers
                                                                                  194 to 612 ps, port registers
                                                                                  502 to 579 ps
E3     E2 with the leaves balanced to the 95th percentile      55 ps at global    port registers 507 to 549 ps;
                                                               route              prediction gate's enable
                                                                                  -274 ps before repair
E4     four-way nodes, tree delay in front of the gates        56 ps at global    -150 ps from the chooser SRAM,
                                                               route              clocked 90 ps after its
                                                                                  registers
E5     E4 with the SRAM gates on a tree of their own           global route       registers 194 to 554 ps, port
                                                                                  registers 499 to 540 ps; gate
                                                                                  enables -129 and -114 ps before
                                                                                  repair
=====  ======================================================  =================  ===============================

The design review of the changed plan (DR-16 to DR-19 in
``doc/design_review.rst``) found the late gate enables and the SRAMs clocked
after their registers on E3 and E4. The prediction and update gates were
then moved to the centre of their own loads, reached from the root over
repeaters, and made LVT (the last only from top-11 on).

Tree as built
-------------

``flow/bpu/cts.tcl`` buffers the clk port, runs a trunk of repeaters down
the column's centre line to a root 5 um north of the sensor, and builds five
trees by recursive bisection (four-way while over 64 loads, leaves of at
most 16, segments of at most 40 um, 50 um for the partition pairs).
``flow/bpu/post_cts.tcl`` upsizes, balances the leaves and then the trees
against the partitions' registers (pin arrival plus the 240.4 ps that the
partition's views record). The tree builder builds only ``sensor_clk``.

top-10 on the new outline, after the clock tree stage (estimates at the slow
corner)::

    clock tree parts_south: 0 delay buffers, mean arrival 472.8 ps against 472.8 ps
    clock tree parts_north: 1 delay buffers, mean arrival 487.8 ps against 472.8 ps
    clock tree regs: 6 delay buffers, mean arrival 485.3 ps against 472.8 ps
    clock tree predict: 4 delay buffers, mean arrival 479.9 ps against 472.8 ps
    clock tree update: 2 delay buffers, mean arrival 462.9 ps against 472.8 ps
    clock arrival of all registers: mean 474.5 ps, 192.0 to 508.9 ps
    clock arrival of port registers: mean 464.4 ps, 441.7 to 480.3 ps

The leaves took 539 delay buffers (110, 238 and 191 in the three register
trees). The tree stage's setup repair left -31.9 ps at the update gate's
enable, and hold repair inserted 3,833 buffers (2,105 on top-9).
