Top on the 3:2 die, routed and signed off (top-10, top-signoff-3)
=================================================================

top-10 is the first top on the reshaped partition (part-5): die 360.288 x
240.256 um, the redrawn grid (``runs/bpu_top_power_grid.rst``), the sensor
abstract with M7 obstructed (``runs/bpu_sensor_pins.rst``), the flow's own
clock trees (``runs/bpu_top_clock_tree.rst``) and the scan chains spread
over every ``clk`` chain (``runs/bpu_scan_chains.rst``). It ran ``make
top-place`` at 4 threads and the clock tree, global and detailed routing and
final stages at 8 threads, stage by stage, with the commits' scripts of the
time; the prediction and update gates were RVT in this run (they are LVT
cells from commit ``617404c`` on).

Global route: no overflow (M3 at 37% of its tracks at most), setup -35.4 ps
at the update gate's enable only, hold +16.1 ps at the fast corner, worst
clock load slew 60.5 ps on the estimate. Detailed route: 12,746 markers
after the first pass, 0 after the eighth, in 62 minutes; the marker at the
sensor's pins that top-9 kept did not come back.

Sign-off of the base variant
----------------------------

``signoff run signoff/bpu.toml -D work=build/flow_route -D variant=base
--out build/signoff/bpu_base_full`` (not recorded in ``runs/signoff.csv``)::

    SIGNOFF FAIL bpu (not signed off): 21 passed; failed: equiv, rtl, crossings,
    routing, ir, slack, clocks, record; open: electrical

routing, ir and clocks failed only because their pending rows no longer
match anything, which sign-off asks to remove, and record because the run
was compared with top-signoff-1's figures. equiv and rtl found the 16
partition scan inputs, now driven by the top's chain segments, differing
from the synthesized netlist; with ``bpu_part/scan_in`` held at 0 in
``[[inserted]]`` (commit ``9c46ae1``) both pass on this layout
(``--only equiv,rtl``). crossings found the sensor_clk chain now ending on
``u_reset.u_core_reset_to_sensor.q``; that entry is corrected in the same
commit.

==============================  ==================  ==================
Figure                          top-signoff-1       top-10 base
==============================  ==================  ==================
Die                             362.880 x 237.696   360.288 x 240.256
Setup slack, SS                 -53.2 ps (43)       -33.5 ps (38)
Hold slack, FF                  -1.6 ps (2)         +3.6 ps
Data pins over 320 ps (SS)      17                  50 (worst 390 ps)
Port skew (SS)                  72.7 ps             32.8 ps
Clock slew at typical           58.1 ps             52.8 ps
Clock latency                   449 ps              446 ps
Static IR drop                  2.28%               0.70%
Router markers                  1                   0
Power (typical, workload)       79.85 mW            81.81 mW
Cells placed                    34,265              34,791
Wire length                     393,118 um          389,774 um
==============================  ==================  ==================

All 38 setup misses end at ``u_update_clock_gate.u_cell/ENA``, the gate's
enable from ``upd_valid``. The slew misses are data nets in the column; the
worst, ``_40835_/B`` at 390 ps, is one of the long nets that the timing ECO
is meant to repair.

Timing ECO
----------

The first ECO on top-10 (top-eco-2) let every repair use the HB delay
cells. ``repair_design`` then took an HB1xp67 as a wire buffer, which drove
25 fF with 484 ps of slew once routed, and the flow's final report gave
-114.0 ps of setup. Its sign-off was stopped. ``flow/common/eco_timing.tcl``
now allows the HB cells to hold repair only, and swaps the update gate to
its LVT twin; its second run is top-eco-3.
