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
its LVT twin.

Its second run, top-eco-3 (``make top-eco`` at 8 threads, 40 minutes, 72
new, resized or moved cells, 128 nets routed again, 0 markers after four
passes), was signed off by ``make signoff-top`` (top-signoff-4, recorded in
``runs/signoff.csv``). Every check passes but slack and electrical, whose
misses stand in ``signoff/pending``; drc, lvs, equiv, rtl, crossings,
routing, ir and clocks pass::

    SIGNOFF OPEN bpu (not signed off): 27 passed; open: slack, electrical
    setup/func/SS fail -0.01959 ns (at least 0), req_valid to u_history.history[277]$_SDFFE_PN0P_/D;
        19 of 8740 endpoints miss, by 0.1773 ns in all
    slew/func/SS fail 6 pins over; worst _40864_/B 0.3518 ns (at most 0.32)

==============================  ==================  ==================
Figure                          top-10 base         top-eco-3
==============================  ==================  ==================
Verdict                         FAIL                OPEN (27 pass)
Setup slack, SS                 -33.5 ps (38)       -19.6 ps (19)
Hold slack, FF                  +3.6 ps             +11.2 ps
Data pins over 320 ps (SS)      50 (worst 390 ps)   6 (worst 352 ps)
Port skew (SS)                  32.8 ps             38.5 ps
Clock slew at typical           52.8 ps             52.8 ps
Static IR drop                  0.70%               0.70%
Power (typical, workload)       81.81 mW            81.81 mW
Cells placed                    34,791              34,817
==============================  ==================  ==================

The update gate's enable now misses by 16.0 ps, and the worst path runs from
``req_valid`` at the north edge to the speculative history at the south
edge, about 200 um, through one repair buffer that drives 48 loads. The
ECO's repair still sees no parasitics on the nets that it adds (EST-0027),
so it takes such buffers for better than they route.

Project checks on top-signoff-4
-------------------------------

Run on the sign-off outputs of part-signoff-3 and top-signoff-4
(``make check-flat-timing check-scan check-layout check-idle-power``, and
``make check-x-reset`` on the RTL)::

    FAIL flat_timing: setup -19.6 ps, hold 3.5 ps (setup -19.6 ps at func SS, 19 endpoints)
    PASS scan_shift bpu_part: 4 chains, lengths 439..439
    PASS scan_shift bpu: 20 chains, lengths 34..564
    PASS layout_targets: 12 of 12 checks passed
    PASS idle_power: ratio 11.6% (idle 3.455 mW, full 29.906 mW)
    PASS x_after_reset: 4 control outputs known from cycle 2

Flat timing misses on the same top paths as sign-off; at the fast corner the
partition-to-top hold is +29.4 ps (top-signoff-1: +2.9 ps), top-to-partition
+23.2 ps and inside each copy +7.7 ps. The layout check gives the outline
0.03% from 3:2, the worst clock-path pin 63.5 ps at SS (a register clock
pin) against the 75 ps limit, the sensor's pins 0.39% of IR drop, and the
unit's clock skew at SS 102 ps over every clk register and SRAM (411 to
514 ps), 78 ps over the top's own registers. The idle ratio rose from 9.6%
to 11.6% with the tree's delay buffers on the free-running registers.

Not run on this top: ``make handoff``. The partition's sign-off read the
constraints before a comment in them changed, which the hand-off's
comparison with sign-off's inputs would report; it waits for one clean
``make signoff``.
