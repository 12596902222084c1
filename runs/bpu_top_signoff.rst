Top placed again, routed to GDS and signed off (top-9, top-signoff-1)
=====================================================================

The top was placed again on the routed partition's views with three
floorplan fixes, taken through its clock tree, global route with the flow's
repair, detailed route and GDS, and given a full ``signoff run``. Flow files
at commit ``7772b87``; RTL frozen at ``31c9424``. The run before it is
``runs/bpu_top_routed.rst`` (top-8).

.. image:: bpu_routed.png

(``make top-routed-picture``: the flow's final routing image of this run.)

Floorplan and placement
-----------------------

* The 671 update pins crowded into 20 um of the south edge when they were
  placed as one group (72 router markers there in top-8). They now go out in
  twelve equal groups over the whole column, two tracks apart
  (``flow/bpu/pins.tcl``): 15 to 62 pins in every 4 um of the edge between
  x = 152 and 210 um.
* The halo's M1 to M4 obstructions are now made after the power grid
  (``flow/bpu/halo.tcl`` as ``POST_PDN_TCL``). Before, the grid generator
  trimmed the rail shared by the last cut row and the first full row above
  the halo to 18 nm short of the obstruction, which left 30 cells between
  x = 173.4 and 189.5 um without VDD. The rail at y = 129.87 um now runs the
  full 154.224 to 208.656 um, and sign-off's grid check passes.
* Placed with ``make top-place PART_VIEWS=build/flow_route/bpu_part/views``
  (4 threads): setup +30.9 ps, hold -2.5 ps on the placement estimate,
  29,528 cells.

Clock tree
----------

``flow/bpu/post_cts.tcl`` as before (root buffers at the clock ports, gates
beside the macros, branch buffers moved to their loads, clock drivers
upsized), plus two steps:

* Clock gates in RVT are upsized too, and a clock net still over 100 ps at
  its loads gets a repeater halfway to its loads' centre. One net got one
  (``clknet_1_0_0_clk_regs``, 105.5 ps at the slow corner).
* The register trees are balanced at their roots. After the tree the means
  at the slow corner were 429.4 ps (``predict_clk_regs``), 457.9 ps
  (``clk_regs``) and 476.4 ps (``u_dispatch.update_clk``); two and one delay
  buffers in front of the early roots brought them to 477.2, 481.8 and
  476.4 ps.

Hold repair after the tree inserted 1,345 cells (2,105 in top-8).

Global route and repair
-----------------------

Three global routes of this placement were made, each judged on the
global-route estimate (``route_report.tcl``):

==========================================  =========  ==============  ==========
Variant                                     Setup      Hold (FF)       Overflow
==========================================  =========  ==============  ==========
no balance, no repair after global route    -105.5 ps  -16.4 ps        0
balanced trees, no repair                   -186.8 ps  -8.8 ps         0
balanced trees, flow's repair (adopted)     -0.9 ps    +13.9 ps        0
==========================================  =========  ==============  ==========

The -186.8 ps path ran from ``req_pc[0]`` through a BUFx2 driving 18.5 fF
(264 ps) to a history register, a long wire that only the repair after global
routing sees. With the update pins spread, that repair no longer stops on
congestion (``GRT-0232`` in top-8): it resized 36 cells, added 8 buffers and
506 hold cells, and the incremental route ended with no overflow. The flow
now runs it (``SKIP_INCREMENTAL_REPAIR`` no longer set in ``flow/route.mk``).

The clock tree and this global route ran as flow variants at 6 threads while
the unbalanced run's detailed route used 8; detailed routing, fill, the final
report and GDS ran at 8 threads, the flow's default (``ROUTE_THREADS``). The
adopted variant was then moved to ``base``, where sign-off and the project
checks read it. ``make signoff`` builds the same stages at 8 threads
throughout, so its top is equivalent to this one but may not be identical.

Detailed route and GDS
----------------------

::

    [INFO DRT-0199]   Number of violations = 13107.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 2545.    (1)
    [INFO DRT-0199]   Number of violations = 1835.    (2)
    [INFO DRT-0199]   Number of violations = 67.      (3)
    [INFO DRT-0199]   Number of violations = 7.       (4)
    [INFO DRT-0199]   Number of violations = 1.       (6 to 14)

The marker left is an M6 spacing between ``sensor_data[15]`` and the
sensor's pin edge at (176.594, 117.488) um. Detailed routing, fill, report
and GDS took 80 minutes. The flow's final report, on its own extraction:
setup -53.2 ps (TNS -577.0 ps), hold -1.6 ps at the fast corner and +21.9 ps
at the slow one, 34,265 cells, 4,595.0 um2 of standard cells; worst clock
load slew 215.7 ps, on the repeater's net ``clknet_1_0_0_clk_regs_repeat6951``.

Sign-off (top-signoff-1)
------------------------

``make signoff-top`` (full run, recorded in ``runs/signoff.csv``), 29
minutes::

    SIGNOFF FAIL bpu (not signed off): 24 passed; failed: routing, ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  electrical  slew/func/SS: 17 pins over; worst _54603_/B 0.3631 ns (at most 0.32)
                      slew/func/TT and FF: 1 pin over; worst _29947_/B 0.3348 and 0.3268 ns
                      (the same in shift mode)
    FAIL  slack       setup/func/SS: -0.05316 ns, u_update_port.port_history[32] to
                      u_history.g_weight[22].g_long.fold[2]; 43 of 8740 endpoints miss
                      hold/func/FF and hold/shift/FF: -0.001555 ns,
                      u_dispatch.part_update_weight_index[133] to
                      u_history.lookup_weight_index[135]/SI; 2 endpoints miss
    FAIL  ir          drop/VDD: 2.2781 % (at most 1.5), 15.9 mV at u_part3 (287.064, 57.963)
                      drop/VSS: 2.0463 % (at most 1.5), 14.3 mV at u_part1 (287.064, 179.229)
    FAIL  clocks      port_skew/func/SS/clk: 0.07267 ns (at most 0.0625); 37 of 1947 over
                      port_skew/func/TT/clk: 0.065567 ns; 3 of 1947 over
    FAIL  routing     rules/Metal_Spacing/M6: 1, u_sensor and sensor_data[15]
    PASS  lock, placement, grid, size, structure, bench, design, macros, crossings,
          equiv, coverage, parasitics, corners, gatesim, power, mutants, constrained,
          exceptions, sdc, lvs, rtl, drc, levels, goals

Power on the bench's workload: 79.85 mW. Each miss is listed in
``signoff/pending``.

The worst setup path launches at 494.6 ps on an update-clock leaf and is
captured at 466.2 ps on a ``clk_regs`` leaf behind the repeater, whose wire to
``clkbuf_3_1_0_clk_regs`` takes 105.9 ps. The repeater was meant to cut
the slew of a long net, but it drives four loads that are far apart, so each
wire stays long. A repeater for each load, or no moved branch buffers, is the
next change to the tree. The IR drop lies over the eastern partitions, far
from the die centre; the top's M7 straps over the partitions (0.544 um at a
10.8 um pitch) are the first thing to widen.

Timing ECO, second try (top-eco-1, top-signoff-2)
--------------------------------------------------

``make top-eco`` (``flow/common/eco_timing.tcl``, 6 threads) started from
this run's ``6_final.odb`` with sign-off's SS and FF parasitics, which gave
the same slack as sign-off (-53.2 ps setup, -1.6 ps hold). With every placed
cell locked it repaired slew (17 buffers in 34 nets, 4 cells resized), setup
with a 10 ps margin (67 cells resized, 56 of them to a faster Vt; 99
endpoints) and hold with a 10 ps margin (70 hold cells), with no buffer
removal, pin swap or cloning, so that every changed net belongs to a new,
resized or moved cell. 151 cells changed and 243 nets lost their wires. The
incremental global route and the detailed route took 51 minutes: 1,814
markers after the first pass, then 150, 86, 3 and 1 (the sensor pin's M6
spacing again) through the 15th iteration. The flow's final report read
-4.3 ps of setup.

Its full sign-off run (``make signoff-top TOP_VARIANT=eco``) gave::

    FAIL  placement  legal: overlap (6): _30266_ (AND4x2) overlaps _30262_ (OA22x2), ...
    FAIL  slack      setup/func/SS: -0.000352 ns, upd_history[108] to
                     u_update_port.port_history[108]; 2 of 8740 endpoints miss
                     (hold met at every corner and mode)
    FAIL  routing    shorts: 3 on M1, where the overlapping cells stand;
                     rules/Metal_Spacing/M6: 1 (the sensor pin)
    FAIL  lvs        shorts: the same 3
    electrical: 8 pins over the slew limit at SS (worst 376.6 ps), 1 at TT and FF;
    clocks: port skew 72.5 ps (SS); ir: 2.28%, unchanged

The drc check failed too, at the overlaps (ACTIVE.S.2A 12, VT.AUX.2 2,
NSELECT.PSELECT.AUX.1 1). Its verdict::

    SIGNOFF FAIL bpu (not signed off): 21 passed; failed: placement, routing, drc,
    lvs, slack; open: ir, clocks, electrical

The run wrote its figures to ``runs/signoff.csv``; they were put back to
top-signoff-1's, the top's result.

The six overlaps are cells that the repair upsized in place while they were
still locked, so the legalization could move neither them nor their
neighbours. The stage now unlocks resized cells before legalizing; that
change has not been run. The ECO variant is therefore not the top's result:
the base variant above is, and ``runs/signoff.csv`` keeps its figures.
``make top-eco`` stays outside ``make signoff`` until a run of the mended
stage passes placement and lvs.

Project checks on this run
--------------------------

See ``runs/bpu_top_checks.rst``.
