Clock nets on M6 and M7
=======================

The top's inner clock nets over 30 um carry the wide rule ``clock_3w2s``
(three times the minimum width, double spacing) on M6 and M7, but the
global route laid them on M4 and M5 at the default width. ``make
report-clock-layers`` (``flow/common/clock_net_layers.tcl``) reads their
routed length by layer:

.. list-table:: Wide clock nets by layer, routed (um)
   :header-rows: 1

   * - Layout
     - Nets
     - M4
     - M5
     - M6 and M7
   * - release 1.1, ``eco2``
     - 53
     - 1,240.9
     - 1,720.3
     - 159.5
   * - r14 at 900 MHz, ``eco`` (``runs/grade900_runs.rst``)
     - 50
     - 1,263.6
     - 1,574.7
     - 166.9

The router finds clock nets through the timer. ``set_routing_layers -clock
M6-M7`` before global route (``flow/bpu/clock_layers.tcl``, the flow's
``PRE_GLOBAL_ROUTE_TCL``) gives that range to the 755 clock nets that reach
no register or macro clock pin, so the 702 short inner nets move up too,
while the 402 leaves keep M2 to M7. An earlier try of the same command was
stopped while its overflow stood; this one ran to the end on a copy of
release 1.1's ``4_cts.odb`` at 4 threads, and the router cleared the
overflow after three rounds of 15 iterations, dropping the wide rule's
track cost on two nets (GRT-0273). The copy first reproduced the release's
``5_1_grt.odb`` exactly.

.. list-table:: Global route of release 1.1's clock tree, with and without the range
   :header-rows: 1

   * -
     - Release
     - ``-clock M6-M7``
   * - ``clknet_update_439`` M4, M5, M6, M7 (um)
     - 53.6, 31.4, 0, 0
     - 0, 0, 45.6, 6.8
   * - 53 wide nets M4, M5, M6, M7 (um)
     - 1,256, 1,746, 140, 14
     - 0, 0, 1,300, 1,698
   * - Signal wire on M6 and M7
     - 65.4k um
     - 57.9k um
   * - Overflow
     - 0
     - 0
   * - Setup and hold at the global-route estimate
     - -1.0 ps, +19.8 ps
     - -7.2 ps, +19.2 ps
   * - Worst clock load slew, estimate
     - 64.1 ps
     - 40.1 ps
   * - Global route step, whole stage
     - 112 s, 11 min
     - 461 s, 18 min

A detailed route of the result (2 h at 4 threads on a loaded machine) ended
with 0 violations after iteration 6, as the release did (14,165 after the
first pass against 13,153). The wide nets came out with 1,230 um on M6 and
1,634 um on M7, all 96 nm wide, and 186 um on M4 and M5 at via stacks.
OpenRCX on that layout at the slow corner:

.. list-table:: Clock-path slew at SS, OpenRCX (ps)
   :header-rows: 1

   * - Pin
     - Release
     - ``-clock M6-M7``
   * - ``clkbuf_update_429/A``
     - 73.1
     - 26.6
   * - ``clkbuf_predict_496/A``
     - 65.4
     - 45.5
   * - ``clkbuf_regs_220/A``
     - 65.0
     - 22.6
   * - worst register clock pin
     - 37.3
     - 31.8

Routed setup before any ECO round was -36.9 ps against -36.8 ps, and TNS
-940 ps against -505 ps: every tree gets about 30 ps faster on the upper
layers, which moves the balance that ``post_cts.tcl`` set on an M5 wire
estimate. No ECO round and no sign-off ran on this layout.

Also tried and left: an incremental reroute of the wide nets alone
(rerouted nothing, or kept wire below M6 when the nets were made anew),
edited segment files (they replace every net's route and empty the
router's usage), ``global_route -resistance_aware`` (moves every net,
leaves and signals too), and hiding the other clock nets from the timer
while the router runs (it works for the wide nets alone, but drops the
short inner nets to M2 and M3 and needs several workarounds).
