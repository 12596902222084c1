Top clock tree, routing and GDS (top-8)
=======================================

The top was placed again from the frozen RTL (``make top-place``, on the
views of the placed partition) and then taken through its clock tree, global
and detailed routing and GDS in ``build/flow_route`` (``make top-final``), on
the views of the routed partition (``make part-views``). Three clock tree
runs and two global routes led to the run recorded here.

Clock tree
----------

The tree builder's stock run left the ``clk`` port net, driven by the port's
BUFx2, with 198 ps of slew at the slow corner, and some branch buffers of the
narrow column 100 um from their leaf buffers::

    clock slew 189.1 ps on clknet_3_2__leaf_clk_regs, clkbuf_3_2__f_clk_regs to BUFx12f
    clknet_3_2_0_u_dispatch.update_clk fanout 14 x 181.9..200.3 y 2.6..128.9

A root buffer now stands at each clock port, the four partition gates and the
three SRAM gates stand beside their macros' clock pins, and each branch
buffer more than 30 um from the centre of its loads is moved there, which
keeps the wire length, and with it the balance (``flow/bpu/cts.tcl``,
``flow/bpu/post_cts.tcl``). Splitting long clock wires with buffers
(``repair_clock_nets -max_wire_length 40``) was tried first and dropped: it
brought the worst slew to 62 ps but put the south port registers 90 ps after
the registers' mean at the fast corner, and hold repair then ran out of
buffers (``RSZ-0060`` at 6,624).

================================  ============  ===============  ===============
After the tree, slow corner       Stock         Split wires      Moved buffers
================================  ============  ===============  ===============
Worst clock-driver load slew      189 ps        62 ps            174 ps
Register mean arrival             507 ps        482 ps (fast)    489 ps
Port registers' mean arrival                    +16 ps           +30 ps
Hold cells inserted               6,338         over 6,624       2,105 (HB)
================================  ============  ===============  ===============

One net keeps 174 ps: the first level of the update clock's tree
(``clknet_1_0_0_u_dispatch.update_clk``), which now carries the long wire to
its moved branch buffers.

Hold repair and congestion
--------------------------

With buffers only, hold repair inserted 8,473 cells, about 4,000 of them for
the update port's 639 input registers at the south edge and the rest on scan
inputs. The first global route then overflowed along the south edge::

    Total          2397250        763807           31.86%            11 / 18 / 3944
    [ERROR GRT-0116] Global routing finished with congestion.

3,900 of the overflow lay at y < 40 um between x = 100 and 240 um, 2,343 of
it in gcells of zero capacity inside the south partitions, where the router
had detoured. Hold repair now may use the HB delay cells, which the platform
bars by its ``*xp*`` pattern: it inserted 2,105 cells in place of 8,473, and
the global route ended with no overflow after four extra iterations.

The flow's timing repair after global routing stopped in its incremental
reroute (``GRT-0232 Routing congestion too high``, 35 minutes) after adding
51 hold buffers, so the top is routed without that repair
(``SKIP_INCREMENTAL_REPAIR = 1``). At global route the flow read setup
-62.8 ps and hold -13.0 ps (FF) on the estimated wires.

Detailed routing
----------------

The first detailed route fell from 13,908 markers to 72 in 13 iterations and
then stayed there, each further iteration taking five minutes::

    [INFO DRT-0199]   Number of violations = 13908.
    [INFO DRT-0199]   Number of violations = 2626.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 143.      (6)
    [INFO DRT-0199]   Number of violations = 72.       (13)
    [INFO DRT-0199]   Number of violations = 72.       (14)

    Viol/Layer          M3     V3     M4     V4     M5     M6     M7
    Short                1      0      5      0      5      1      2
    eolKeepOut           3      0     21      0     12      0      0

Most markers lie within 2 um of the south edge between x = 184 and 191 um,
where the update port's pins stand closest. The run was stopped and started
again with the router limited to 15 iterations
(``DETAILED_ROUTE_END_ITERATION``), so that the remaining markers reach
sign-off as listed misses instead of holding the run for hours. Spreading the
south pins, or taking some of them to M6, is the way to clear them.

Timing ECO, first try
---------------------

An ECO stage was written to repair setup and hold on the routed top with its
extracted parasitics: lock the placed cells, remove fillers, repair within
an incremental global route, unroute the nets of new, resized and moved
cells, route in detail and refill. Tried on the routed partition first (with
a 15 ps hold margin, where it moved four cells and added none), its detailed
route reported 196,168 markers at 40% of the first pass, against 5,335 for the
partition's whole first route, so the router was taking far more than the
touched nets. The stage was dropped before it reached the top. Unlocked
cells that moved without being counted, and guides for the untouched nets,
are the first suspects.

Sign-off checks on the globally routed top
------------------------------------------

While the detailed route ran, the checks that need no routed wires were run
on the global-route database (``5_1_grt.odb`` linked as a flow variant in a
scratch folder, ``signoff run signoff/bpu.toml --only ...``). These are not
the full run, which is still to be made on the routed top.

::

    FAIL  crossings    fail unlisted/func: 31 crossings with no [[crossing]] entry
    FAIL  structure    fail unread_input: 18 unread inputs: req_pc[16], req_pc[17], req_pc[36] ...
                       fail drivers: scan_out[16], scan_out[17], scan_out[18], scan_out[19]
    FAIL  grid         fail connected/VDD: 30 pins and shapes are cut off: _54242_/VDD, ...
    FAIL  macros       fail lef/bpu_part: 12 differences from the LEF that the layout was made with:
                       the obstructions on LVTN, the obstructions on LVTP, ...
    PASS  equiv, size, levels

The crossings and the unread PC bits are now listed with their reasons in
``signoff/bpu.toml``, and crossings passes (7 of 7). The scan output drivers
are the tie cells that the final report stage removes. The 30 cut-off supply
pins belong to cells in the row just above the sensor's halo
(y = 129.87 um, x = 174 to 178 um), whose rail segment the halo's cut leaves
without a via to the straps. The LEF difference comes from placing the top on
the placed partition's views and signing it off on the routed partition's;
``make signoff`` now places the top on the routed partition's views
(``PART_VIEWS``), and this top run must be placed again for it.

The second detailed route, with the same settings and 8 threads, repeated
the first one's counts exactly (13,908, 3,368, 2,626, ... 72 after 13
iterations) and still had 72 markers after the 15th. It had not written its
database, the fill or the GDS when this record was written, so the top's
sign-off run has not been made.

That detailed route was stopped before it wrote its database. The top was
then placed again with the update pins spread and the rail above the halo
mended, and taken to GDS and sign-off as run top-9
(``runs/bpu_top_signoff.rst``).
