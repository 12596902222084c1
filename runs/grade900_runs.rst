Runs of the 900 MHz grade
=========================

Each run is ``make signoff GRADE=900`` and ``make signoff`` of one commit,
each from a clean clone at ``THREADS=4`` and ``ROUTE_THREADS=14``, the two
side by side on the machine.

r12: commit 6f33ddd, stopped after the top's clock tree
-------------------------------------------------------

Commit ``6f33ddd`` added the fold source's select copies to
``rtl/bpu_history.sv``, loaded from the update port's acceptance
(``upd_valid & upd_ready``). Both partitions signed off:

.. list-table:: r12 partitions (sign-off reports)
   :header-rows: 1

   * -
     - ``bpu_part_900``
     - ``bpu_part`` (800 MHz)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup (SS), hold (FF)
     - +75.4 ps, +8.6 ps
     - +163.8 ps, +6.2 ps
   * - Clock skew, port skew, clock slew (TT)
     - 23.6 ps, 14.1 ps, 27.3 ps
     - 54.5 ps, 11.6 ps, 40.5 ps
   * - Static IR, power
     - 0.35%, 18.20 mW
     - 0.37%, 16.20 mW

The 800 MHz partition's figures equal release 1.1's. The top placed at
+4.3 ps at 800 MHz and at -70.3 ps (TNS -3,157 ps) at 900 MHz. After the
clock tree, the flow's repair left the update clock gate's enable failing
at both grades (``4_1_cts.log``)::

   900 MHz  clock tree update: gate enable slack -304.9 ps before timing repair
            final | ... | -123.452 | ... | u_update_clock_gate.u_cell/ENA
   800 MHz  final | ... |  -72.265 | ... | u_update_clock_gate.u_cell/ENA
            [WARNING RSZ-0064] Unable to repair all hold checks within margin.
            [INFO RSZ-0032] Inserted 96 hold buffers.

Release 1.1 had the same enable at -95.6 ps before repair and met it after
(+3.8 ps at the end of its tree step), with 3,882 hold buffers. The
acceptance now also fed the 24 select copies spread over the history, and
the enable's path from ``upd_valid`` could no longer be repaired; at 800 MHz
the hold repair also stopped at 96 buffers. Both runs were stopped.

The gate's clock comes a whole subtree ahead of its leaves, so no repair
can give the enable much more time. Commit ``c1d958c`` takes the port from
the enable instead: the update port register runs on the free clock and
loads on every edge, as it already did on every edge of the update clock,
and the update gate opens for the port register's valid bit and the
commands after it.

r13: commit c1d958c, stopped in the partitions' placement
---------------------------------------------------------

Started with the update port register on the free clock and stopped eight
minutes in, when a review of the grade (``doc/design_review.rst``, DR-21)
showed that the select copies of ``6f33ddd`` loaded 80 flops from
``req_valid`` and ``upd_valid``. Commit ``cd2a8c4`` replaced them with 16
copies of ``port_valid``.

r14: commit cd2a8c4
-------------------

Both grades started side by side. The partitions came out as in r12 (their
RTL did not change), and both signed off again (``bpu_part_900`` and
``bpu_part``, SIGNOFF PASS, 28 checks each).

.. list-table:: r14 top, stage by stage at SS (flow estimates)
   :header-rows: 1

   * - Stage
     - 900 MHz
     - 800 MHz
   * - ``3_place``: setup, cells, SLVT
     - +14.3 ps, 29,617, 12.2%
     - +63.1 ps, 29,510, 12.3%
   * - Tree balance: delay buffers ahead of the regs, prediction and update
       trees
     - 3, 6, 7
     - 2, 6, 7
   * - Gate enables before repair: prediction, update
     - -44.4 ps, +318.8 ps
     - -84.0 ps, +373.1 ps
   * - ``4_cts`` after repair: setup, hold buffers
     - +0.0 ps, 2,655
     - +3.0 ps, 3,850
   * - ``5_1_grt`` after repair: setup, hold buffers
     - -0.001 ps, 209
     - +0.3 ps, 138

With the port off the update gate's enable, that enable has over 300 ps to
spare, and the register tree needs two or three delay buffers in place of
six. At 800 MHz the top placed at +63.1 ps against release 1.1's +16.4 ps.
The 800 MHz run was stopped at detailed routing, so that the 900 MHz run had
the machine to itself and could finish within the session.

r14 at 900 MHz, routed and signed off
-------------------------------------

The top's detailed route ended with 0 violations after iteration 6 (14,054
after the first). The flow's final report read -62.2 ps at SS, on a path
from the update port register, now on the free-running tree, into the
update dispatch's command registers. The first ECO round took sign-off's
extraction to -10.0 ps. The second round stopped in its setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_history.shift_select\[3\]$_SDFFE_PN0P_/QN' and net '_01385_' at grid
   (158175, 159885): found route to 1 pins, expected 2

Commit ``cb5a215`` repairs again without buffering when rebuffering stops
so. That round was run again in r14's checkout with the changed
``eco_timing.tcl`` alone (``make -o flow/common/eco_timing.tcl top-eco``),
which resized 10 cells, estimated +8.0 ps and routed clean. The sign-off
run and the project checks below are of that layout, so they are a
development result, not a run of one commit from a clean checkout.

.. list-table:: r14 top at 900 MHz, sign-off (``bpu_900``)
   :header-rows: 1

   * - Item
     - Result
   * - Verdict
     - SIGNOFF FAIL, 26 checks pass; crossings, routing and slack fail
   * - Setup, func (SS, TT, FF)
     - +6.7, +147.9, +219.5 ps
   * - Hold, func (SS, FF)
     - +17.6, +14.0 ps
   * - Hold, shift
     - -24.6 ps (SS), -26.9 ps (FF), one endpoint: ``scan_out[19]``
   * - crossings
     - the entry from ``u_reset.u_core_reset_to_sensor.q`` to ``scan_out``
       matches no crossing
   * - routing
     - 2 M6 spacing markers, ``clknet_update_242`` and ``net10667``
   * - drc, lvs, ir, power
     - pass; IR 0.84%, 92.55 mW with the SRAMs at 1.35 and 2.8125 mW
       (estimates)
   * - Clocks
     - clock slew 31.3 ps (TT), insertion 467 ps, skew 71.3 ps, port skew
       41.0 ps against 55.6 ps
   * - Cells
     - 34,787 placed

The worst setup path now runs from a copy of the rewind's shift select
through the rewound history into a dispatch command register
(``runs/bpu_top_worst_paths_900.rst``). The shift hold at ``scan_out[19]``
came from the shift constraints, which counted chain 19 from ``clk`` while
the functional ones, which the flow's hold repair reads, counted it from
``sensor_clk``; the crossing entry went stale for the same reason. Commit
``9016a8f`` changes both, and sign-off with them on this layout passes
slack (36 of 36) and crossings (6 of 6). The routing markers are open.

.. list-table:: r14 at 900 MHz, project checks on the same layout
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-x-reset``
     - PASS, 4 control outputs known from cycle 2 (at 1.25 ns, DR-24)
   * - ``make check-scan``
     - PASS: partition 4 chains of 439 flops; top 20 chains of 34 to 565
   * - ``make check-flat-timing``
     - FAIL: setup +6.7 ps, hold -26.9 ps at ``scan_out[19]`` in shift mode
       at FF (-24.6 ps at SS), the same path as sign-off's
   * - ``make handoff GRADE=900``
     - PASS: 68 files in ``build/grade900/handoff``; every SDC read back
       alike, 824 and 343 signal ports alike in netlist, LEF and Liberty
   * - ``make check-idle-power``
     - FAIL: 15.7% (idle 5.374 mW, full 34.175 mW at TT) against 15%; the
       idle window's largest cells are the free-running register tree's
       buffers
   * - ``make check-layout``
     - FAIL, 11 of 12: ``clock_slew_bpu`` 100.2 ps at SS at
       ``clkbuf_regs_223/A`` (96.6 ps TT, 96.8 ps FF) against 75 ps; the
       partition 48.3 ps; outline, halo, SLVT (top 11.1%, unit 15.3%),
       utilization, sensor IR (0.41%) and skew by group pass

``clkbuf_regs_223`` is driven by ``clknet_regs_222``, the longest wide
clock net of the run, 134.4 um with 51.8 um on M4 and 81.4 um on M5 and
none on M6 or M7 (``make report-clock-layers``). Main now routes such nets
on M6 and M7 (``runs/bpu_top_clock_layers.rst``).

The idle ratio was 11.7% in release 1.1 (idle 3.46 mW, full 29.73 mW). The
update port register's 640 flops now take the free clock, and with them the
register tree grew, so idle power rose by 1.9 mW. The port register needs a
clock of its own that idles: a gate for it alone, beside its flops, with
``upd_valid`` as the enable and a shallow tree, so that the enable keeps the
time that the update gate's could not.


r15: commit ed58ef6, stopped in the partitions' routing, and trial t15
-----------------------------------------------------------------------

Commit ``cf65412`` gave the update port register's 637 field flops a gate
of their own (``u_port_clock_gate``, enable ``upd_valid``), and ``ed58ef6``
set the wide clock rule's spacing on M6 and M7 to the LEF's 72 nm. r15
started both grades of ``ed58ef6`` at 08:49Z. Beside it, trial t15 took r14's
routed 900 MHz partition and its views into a scratch checkout of the same
RTL and ran the top's synthesis, placement and clock tree at 1,111 ps
(``make top-place top-cts GRADE=900``, 4 threads).

t15's tree step (``4_1_cts.log``): the new ``port`` tree took 628 flops
under a gate at (178.5, 31.7) um with 203 delay buffers over its 70 leaves;
the regs tree, without the port flops, took 94 (350 in r14). After the
trees' balance the gate's enable read -24.4 ps before timing repair and
-65.6 ps after it, the only failing endpoint; every other endpoint met.
The path (``report_checks -format full_clock_expanded`` on ``4_cts.odb``):
``upd_valid`` arrives 605 ps after the reference register's clock (487 ps),
then 114 ps of the port's driving cell over 23.8 fF to its buffer
``input692``, which the placer had put 122 um north of the pin at (205.4,
122.3) um, beside its other loads, and 35 ps back south to the gate, whose
clock comes at 221 ps, 260 ps before its flops. With ``input692`` moved to
the pin and the cells legalized on the same database, the enable had
+47.3 ps and ``upd_valid``'s other paths +80.5 ps. Commit ``b805370`` makes
that move in the tree step for every port buffer that drives a gate's
enable; on t15's placement it moved ``input692`` alone.

r15 was stopped after 46 minutes, in the partitions' routing, since its top
would have carried the failing enable at both grades (at 800 MHz the same
path has 64 ps more: about -2 ps).

t15's tree step was run again with ``b805370``'s tree step on the same
placement: ``input692`` moved to (206.748, 0.54) um, the port gate's
enable read +106.4 ps before timing repair, and the repair ended with every
endpoint met (worst +1.4 ps, at ``u_dispatch.part_update_weight_index[227]``);
the prediction gate's enable read -162.5 ps before repair in both t15 runs
and met after it. t15 was stopped in hold repair.

r16: commit b805370, stopped at the top's global routing
--------------------------------------------------------

r16 started both grades of ``b805370`` at 09:36Z. Both partitions gave
SIGNOFF PASS (``bpu_part_900``: setup +75.4 ps, hold +8.6 ps at FF;
``bpu_part``: +163.8 ps, +6.2 ps). The tops placed at +5.8 ps (900 MHz) and
met after the tree's repair at both grades (worst +0.01 ps at 900 MHz,
+2.1 ps at 800 MHz). The port gate's enable read +137.0 ps (900 MHz) and
+198.2 ps (800 MHz) before repair, with ``input692`` at its pin; the port
registers' clocks came at 446 to 489 ps against a mean of 484 ps over all
registers at 900 MHz.

Global routing then stopped at both grades with GRT-0228 or GRT-0229 (an
edge usage of 65,437 or 65,448 against a limit of 3,300 or 3,400) before its
first iteration. The wide clock rule's spacing was 72 nm (``ed58ef6``), with
the inner clock nets held to M6 and M7. On r16's 900 MHz tree, global
routing with the rule's spacing set to 96 or 128 nm stopped the same way,
and at 64 nm it ran into its extra iterations; commit ``104c02d`` sets the
spacing back to 64 nm. The markers that the 72 nm spacing was meant to
prevent (2 in r14, from a signal wire that the ECO routed 64 nm from a wide
clock wire) are therefore not prevented on main. A probe on r14's layout
found that OpenROAD's own checker reports no marker there even with the
rule's spacing raised to 72 nm, and 3 once the wide wire is read back from
the DEF as a plain rectangle, so the rule's spacing may not govern that case
at all.

r17: commit 104c02d, stopped in the timing ECO (900 MHz) and at detailed routing (800 MHz)
------------------------------------------------------------------------------------------

r17 started both grades of ``104c02d`` at 10:56Z, each from a clean clone
at the pinned thread counts. Both partitions gave SIGNOFF PASS again
(``bpu_part_900`` and ``bpu_part``, 28 checks each). The two tops' detailed
routing ran side by side with the local CI run and took over an hour; the
800 MHz run was stopped at 13:07Z, after its first detailed-routing
iterations (15,162 and 2,699 violations), so that the 900 MHz run could go
further before this record was written. The 800 MHz top had placed at
+44.8 ps, met after the tree's repair (+2.1 ps) and after global routing's
repair (+1.2 ps).

The 900 MHz top, stage by stage (``5_1_grt.log``, ``6_finish.rpt`` and the
ECO's ``run.log``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - +5.8 ps
   * - Clock tree
     - ``input692`` at ``upd_valid``'s pin; port gate enable +137.0 ps before
       repair; port tree 202 delay buffers over 69 leaves, regs tree 96;
       after repair every endpoint met (+0.01 ps); 65 inner nets wide on
       M6 and M7; register clocks 194 to 515 ps (mean 484), port registers
       446 to 489 ps
   * - Global routing, inner clock nets held to M6 and M7
     - 0 overflow; the router dropped the wide rule on 7 nets
       (``clknet_port_gate_511``, ``clknet_parts_north_leaf_637``,
       ``clknet_port_603``, ``clknet_regs_121``, ``clknet_regs_222``,
       ``clknet_regs_227``, ``clknet_regs_221``; GRT-0273); setup -0.5 ps
       after its repair; 26 min
   * - Detailed routing
     - 15,515, 2,814, 2,106, 48, 11, 10, 5, 5 and 0 violations; 62 min
       beside the 800 MHz run and CI
   * - Routed (``base``)
     - setup -43.0 ps (``u_history.history[143]`` to
       ``u_dispatch.part_update_weight_index[227]``, the class of r14's
       -62.2 ps), TNS -3,987 ps; hold +14.6 ps
   * - Wide clock nets' layers (``make report-clock-layers`` on ``base``)
     - 65 nets, 3,875 um: M6 1,669.9 um and M7 1,819.5 um (90%), M5
       214.4 um, M4 129.8 um (r14: 95% on M4 and M5)
   * - ECO round 1, on sign-off's parasitics of ``base``
     - before repair setup -43.0 ps, hold +14.6 ps; 361 setup endpoints;
       103 new, resized or moved cells, 132 swapped to another threshold,
       5 hold buffers, 171 nets unrouted
   * - ECO round 1, detailed route
     - 4,741, 272, 145, 3, 2, 2 and 0 violations

Two project checks were run by hand on r17's routed ``base`` layout at
900 MHz (not on the ECO's), reading the outputs of its ``signoff run
--only parasitics`` (``build/grade900/signoff/bpu_base``):

* ``scripts/idle_power.py``: PASS, 10.9% (idle 3.517 mW, full 32.322 mW at
  TT), against 15.7% in r14 with the port register on the free clock.
* ``scripts/layout_targets.py``: 11 of 12 pass. Clock-path slew 49.1 ps at
  SS (at ``u_predict_tables_u_tables_g_bimodal_0__u_sram_u_ram_clkbuf6085/Y``;
  37.3 ps TT, 36.5 ps FF) against 75 ps, from r14's 100.2 ps; skew over
  every ``clk`` register and SRAM 77 ps at SS (426 to 504 ps); SLVT 10.75%
  top, 15.14% of all cells; outline, halo and utilization pass. Sensor IR
  is not measured there, since a parasitics run has no IR figure, and the
  check fails on that, as it should.

The first ECO round's own repair reached setup +10.1 ps on its estimate,
then put 5 hold buffers on 7 hold endpoints (the worst -26.9 ps, at
``u_sensor_bridge.u_readout.sensor_readout[15]``'s scan input, and
``u_update_port.port_history[48]``, an input path to the port register,
whose flops now sit at the end of the port gate's tree). Once routed, the
round's final report (``eco/6_finish.rpt``, the flow's own extraction) read
setup -99.75 ps: one of those buffers, ``hold10772`` (HB4xp67, 185 ps at
150 ps of slew into 8 fF), stands on ``upd_repair``'s input path, which
also reaches ``u_dispatch.req_ready_q`` through ``input683`` and two gates.
The ECO's hold repair reads new nets without parasitics (EST-0027), so it
did not see that delay on the shared path. The second round read setup
-99.8 ps and hold +14.2 ps with sign-off's parasitics of the first round's
layout, and its repair reached +10.1 ps on its own estimate with no hold
endpoint left (17 new, resized or moved cells, 30 threshold swaps, 23 nets
unrouted); its detailed route had 929, 56, 28, 1, 1 and 0 violations, and
its final report (the flow's own extraction) read setup -23.86 ps, from
``req_valid`` to ``u_history.history[384]`` (r14's second round read +6.69
ps there, and +6.7 ps in sign-off). r17 was stopped at 14:27Z, before its
sign-off, and no sign-off was run on its layout.

What r17 leaves for the next run: hold at the update port register's
inputs should be met where the paths split, before the shared input buffer,
or by the flow's repair after the tree, so that the ECO's hold buffers do
not land on a port path that also feeds ``req_ready_q``; and the M6 case
stays open.

r18: commit 6041a94, both grades to sign-off
--------------------------------------------

Commit ``6041a94`` changed the timing ECO alone
(``flow/common/eco_timing.tcl``, ``flow/route.mk``): after reading
sign-off's parasitics the repair sets the placement estimate as its
parasitics source (``est::set_parasitics_src placement``), so that a net it
makes or changes gets a Steiner estimate instead of a bare pin load
(EST-0027); hold repair keeps the round's setup margin
(``-setup_margin 10``); and a third round, ``eco3``, repairs a layout that
still misses the round's targets, which sign-off then judges. r18 started
both grades of ``6041a94`` at 14:49Z, each from a clean clone, side by side:
``make signoff GRADE=900 ROUTE_THREADS=8`` and ``make signoff
ROUTE_THREADS=7`` (``THREADS=4`` each), so that the two together used 15
threads in the routing stages.

Before the launch, the changed first round was tried on r17's routed 900 MHz
layout (``base``, the same database that r18 later routed again, violation
for violation): its slack before repair stayed -43.0 ps and +14.6 ps, the
setup repair reached +10.1 ps on its estimate and left no hold endpoint
(r17's round had 7, and put a delay cell on ``upd_repair``'s shared input
path), and once routed its final report read -33.81 ps (r17's round
-99.75 ps). r18's first round at 900 MHz gave exactly that layout.

.. list-table:: r18 top, stage by stage (flow reports and sign-off)
   :header-rows: 1

   * - Stage
     - 900 MHz
     - 800 MHz
   * - Partition sign-off
     - SIGNOFF PASS, 28 checks; +75.4 ps (SS), +8.6 ps (FF)
     - SIGNOFF PASS, 28 checks; +163.8 ps (SS), +6.2 ps (FF)
   * - Clock tree: gate enables before repair (prediction, update, port);
       hold buffers
     - -172.5, +106.3, +137.0 ps; 72
     - -30.5, +346.0, +198.2 ps; 3,980
   * - Global routing: setup after repair, hold buffers
     - +0.007 ps, 108
     - +1.2 ps, 93
   * - Detailed routing: violations after each iteration
     - 15,515, 2,814, 2,106, 48, 11, 10, 5, 5, 0 (as r17)
     - 15,162, 2,699, 2,108, 90, 6, 6, 0
   * - Routed ``base`` (flow extraction)
     - -42.97 ps, TNS -3,987 ps
     - -37.10 ps, TNS -142 ps
   * - ECO round 1: endpoints, estimate after repair, routed
     - 387; +10.1 ps; -33.81 ps (87 cells changed, 35 threshold swaps,
       23 buffers, 0 hold buffers)
     - 18; +10.4 ps; -32.89 ps (47 cells changed, 9 swaps, 3 buffers,
       1 hold buffer)
   * - ECO round 2
     - 248; +10.0 ps; -39.07 ps
     - 13; +11.3 ps; +10.41 ps
   * - ECO round 3
     - 180; +10.6 ps; -34.17 ps
     - nothing to repair (+10.4 ps with sign-off's parasitics)
   * - ECO rounds' detailed route (wall time each)
     - 26, 20 and 23 min
     - 23 and 23 min
   * - Top sign-off
     - SIGNOFF FAIL, 27 passed; slack and routing fail
     - SIGNOFF FAIL, 28 passed; routing fails

Sign-off of the tops (``build/signoff/bpu/report.json`` of each grade):

.. list-table:: r18 top sign-off
   :header-rows: 1

   * - Item
     - 900 MHz (``bpu_900``)
     - 800 MHz (``bpu``)
   * - Setup, func, SS / TT / FF
     - -35.0 / +88.2 / +147.8 ps; 72 of 8,773 endpoints miss at SS, TNS
       -1.475 ns
     - +10.4 / +170.3 / +250.3 ps
   * - Hold, SS / FF (both modes)
     - +15.9 / +13.1 ps
     - +13.0 / +14.9 ps
   * - routing
     - 45 markers Metal_Spacing/M6, 16 Metal_Spacing/M7
     - 14 markers Metal_Spacing/M6, 6 Metal_Spacing/M7
   * - Other items
     - the pending row for shift-mode output hold names nothing that
       fails, and sign-off fails it until the row goes
     - none
   * - Clocks
     - pass: clock slew 27.2 ps (TT), skew 74.1 ps, port skew 44.3 ps
     - pass: clock slew 28.2 ps (TT), skew 63.5 ps, port skew 31.6 ps
   * - drc, lvs, crossings, ir, power
     - pass; IR 0.79%, 91.1 mW
     - pass; IR 0.80%, 81.07 mW
   * - Project checks
     - flat timing FAIL (setup -35.0 ps, hold +13.1 ps); scan shift, X
       after reset, layout targets (12 of 12: clock-path slew 49.1 ps at
       SS, SLVT 15.18% of all cells, sensor IR 0.402%) and idle power
       (12.0%) PASS
     - flat timing PASS (+10.4 ps, +7.7 ps); scan shift, X after reset,
       layout targets (12 of 12: clock-path slew 48.8 ps at SS, SLVT
       15.01%, sensor IR 0.380%) and idle power (12.0%) PASS
   * - Run time
     - 14:49Z to 18:41Z (log)
     - 14:49Z to 18:13Z (log)

The 900 MHz grade's limiting path is ``req_valid`` into the history's
lookup weight index registers (``runs/bpu_top_worst_paths_900.rst``). The
input's budget counts from the reference register of sign-off's
``at_mean_arrival``, which is a port register of the port gate's tree at
473.1 ps, while the capturing register ``lookup_weight_index[194]`` is
clocked at 414.1 ps, early on the register tree (late insertion of the top
registers 426 to 504 ps at SS in the project's layout check). The two
clocks differ by 59 ps, more than the path's miss of 35 ps. On the data
side, the first ECO round's slew repair put a BUFx24, ``wire10741``, on the
request enable's branch to 107 loads; routed, that net carries 92.8 fF and
its far loads see 238 ps of slew and 79 ps of wire delay, which the
placement estimate did not foresee. The second and third rounds read that
net's routed parasitics, still estimated +10.0 and +10.6 ps after their
repairs, and routed at -39.07 and -34.17 ps, with ``wire10741`` unchanged.
A net whose cells the repair changes is estimated from placement again,
which would explain the gap; that was not shown. The 800 MHz grade's first
round built the same structure (``wire10260``, 55 loads, -32.89 ps), and
its second round brought the grade to +10.41 ps.

Both tops fail sign-off's routing check on spacing beside the wide clock
nets, which r17 moved to M6 and M7: the wide rule gives them 96 nm of width
and 64 nm of spacing, the LEF wants 72 nm beside any wire wider than 32 nm
on M6 and M7, and the detailed router holds a neighbour to the rule's
64 nm. The markers lie both on wires of the first detailed route and on
wires that the ECO routed (``eco_split_net10255``). OpenROAD's own
checker does not report them. Two repairs were tried on r18's 800 MHz
layouts after the run (below).

The first repair was an ECO stage on the 800 MHz top's final layout
(``eco3``, copied as flow variant ``space`` in r18's checkout, by a script
that was not committed): it raised the wide rule's spacing on M6 and M7
from 64 to 72 nm in the database (the LEF's figure for a 96 nm wire,
``dbTechLayer::getSpacing``), removed the wires of the 10 signal nets that
sign-off's 20 markers name, routed them again (incremental global route,
then detailed route: 200, 15, 14, 3, 3 and 0 violations) and made the
flow's final report (setup +9.22 ps) and GDS. A full ``signoff run
signoff/bpu.toml`` of that layout (``-D variant=space``, not recorded) read
20 markers again, 13 on M6 and 7 on M7, at the same places: ``_06604_``
came back on the M6 track at y = 37.328 um, 128 nm (two tracks) from the
centre of ``clknet_parts_south_leaf_631``'s 96 nm wire at y = 37.456 um,
which leaves 64 nm between them. The detailed router keeps a default-width
wire that it routes beside a wide wire at 64 nm whatever the rule's
spacing, and its own check found no violation there.

A second try, raising the rule's spacing ahead of the top's first detailed
route (``PRE_DETAIL_ROUTE_TCL`` on r18's 800 MHz ``5_1_grt.odb``, flow
variant ``dr72``), was stopped in its first iteration (15,165 violations
after it, against 15,162 at 64 nm) to free the machine: after the first
try, the router was not expected to hold neighbours to the raised spacing.

The third try put routing obstructions on M6 and M7 along both sides of
every wide wire, from 32 to 64 nm beyond its edge, so that a neighbour
that keeps the LEF's 32 nm from an obstruction stands at least 96 nm from
the wide wire (variant ``space2``, from ``eco3``, by a script not
committed; 952 obstructions from the 476 wide segments of the routed DEF).
It removed the wires of the same 10 nets, routed them again (242, 22, 20,
4, 4 and 0 violations), removed the obstructions and made the final report
(+9.17 ps) and GDS. ``signoff run signoff/bpu.toml --only routing,slack``
on it read 1 marker, on M6 between ``_14304_`` and ``clknet_port_627`` at
the end of a wide wire, where no obstruction stood; slack passed (setup
+11.4 ps, hold +13.0 ps).

The committed stage, ``flow/common/wide_keepout.py`` and
``flow/common/eco_keepout.tcl`` (``make top-keepout``, on ``eco3``'s layout,
as variant ``keepout``; not part of ``make signoff``), adds
obstructions across both ends of each wide wire where no wide wire of any
net lies within 32 nm, and routes again every signal net with an M6 or M7
wire within 88 nm of a wide wire (72 nm and a via's enclosure), not only
those that sign-off marked. On r18's layouts it listed 1,822 obstructions
and 45 nets at 800 MHz, and 1,908 obstructions and 70 nets at 900 MHz.
Run so on r18's two layouts after the run (the 800 MHz one at 14 threads,
the 900 MHz one at 6 beside it), neither finished. At 800 MHz its detailed
route had 1,659 and 1,091 violations after its first two iterations and
then stopped with DRT-1231 (no access point for the scan enable pin of
``u_predict_tables.u_chooser_buffer.entry_feature3[7][5]``), which
``flow/common/eco_route.tcl`` meets by removing that pin's net's wires and
routing again, and which the stage does not do yet. The 900 MHz one had
2,352 violations after its first iteration and was stopped to free the
machine. The wider set of obstructions and nets gives the router far more
to repair than the third try's 242; the stage stays out of ``make signoff``
until a run shows it ending clean and sign-off passing on it.

The keep-out stage of ``dc56a66``
---------------------------------

``dc56a66`` lists only the nets that are too near: ``wide_keepout.py`` now
measures each M6 and M7 shape of the signal nets, wires and the M6 and M7
enclosures of their vias (read from the tech LEF), against each wide clock
wire, edge to edge where they run side by side and corner to corner where
they do not, and lists a net nearer than 72 nm. On r18's 800 MHz ``eco3``
DEF it listed the same 10 nets and 15 pairs of nets as sign-off's 20
markers, and on the third try's ``space2`` DEF the one net left there
(``_14304_``, beyond a wide wire's end). Obstructions stand along both
sides of every wide wire, as in the third try, and across only those ends
that a listed net comes near. The stage runs in passes, each from the DEF
that the pass before wrote, until a pass lists no net (three at most), and
after DRT-1231 routes again with the named pins' nets, as the ECO's route
does. ``make top-eco`` ends with it, and sign-off, scan shift, layout
targets and hand-off read its variant ``keepout``.

Run on r18's 800 MHz layout (``make top-keepout`` with ``eco3`` taken as
made, 4 threads, beside the two r19 runs' partitions): the first pass
listed 10 nets, 1 wire end and 953 obstructions; its detailed route had 243,
23, 21, 5, 5 and then 1 violation in each later iteration, the one
between the end obstruction and ``clknet_port_627``'s own wire 32 nm away,
which goes with the obstruction; the second pass's listing found no net
nearer than 72 nm, so the stage ended after one pass (47 minutes). The
flow's final report and GDS followed. ``signoff run signoff/bpu.toml
--only routing,slack -D variant=keepout`` on it: routing PASS (6 of 6, no
marker) and slack PASS (36 of 36, setup +11.4 ps, hold +13.0 ps). The
900 MHz layout's listing had 30 nets and 2 wire ends (998 obstructions);
its run was stopped in the first iteration to free the machine for r19.

r19: commit dc56a66, both grades to sign-off
--------------------------------------------

r19 started both grades of ``dc56a66`` at 20:39Z on 2026-12-27, each from a
clean clone (``make signoff ROUTE_THREADS=7`` and ``make signoff GRADE=900
ROUTE_THREADS=8``), side by side; the keep-out stage's trial above ran
beside them for their first 50 minutes. ``dc56a66`` adds the keep-out stage
to ``make top-eco``; every stage before it is r18's, and both grades
repeated r18 up to their third ECO round: the same router violation counts
(800 MHz top: 15,162, 2,699, 2,108, 90, 6, 6, 0; 900 MHz top: 15,515,
2,814, 2,106, 48, 11, 10, 5, 5, 0), the same ECO figures and the same
partitions (SIGNOFF PASS at both grades).

800 MHz: the run ended at 01:15:03Z. The keep-out stage listed 10 nets and
ended after one pass; ``signoff run bpu`` failed only on the two pending
rows of the 800 MHz spacing markers, under which nothing failed any more.
``d714d48`` removes them, and the top's sign-off, run again at ``d714d48``
on the same databases, gives SIGNOFF PASS; this is release 1.2
(``runs/release_1_2.rst``).

900 MHz: the three ECO rounds, as in r18 (before repair: -33.9 ps in the
second round and -39.1 ps in the third; their routes had 3,535, 1,165 and
851 violations after iteration 0 and 0 at the end). The keep-out stage
listed 30 signal nets and 2 wire ends (998 obstructions); its route had
751, 40, 24, 3, 3 and then 2 violations in each later iteration (the end
obstructions against the clock nets' own wires, which go with the
obstructions), and the second pass listed no net. The flow's final report
after it reads setup -35.8 ps. Sign-off (``bpu_900``): SIGNOFF FAIL, 27
checks passed; slack open under its pending row (setup -35.5 ps at SS, 73
endpoints, ``req_valid`` to ``u_history.lookup_weight_index[194]``, 1.51 ns
in all; TT +88.6 ps, FF +148.0 ps; hold +15.6 ps SS, +14.3 ps FF); routing
ERROR: one of its tiles' OpenROAD processes was killed by the kernel for
memory (exit -9), while the 800 MHz grade's sign-off and ``--release``
runs shared the machine. ``signoff run signoff/bpu_900.toml --only routing``, run again alone
on the same layout with its own ``--out``, found no marker and failed only
on the two pending rows of r18's 900 MHz spacing markers, which are now
removed.
Project checks at 900 MHz: scan shift PASS (partition 4 chains of 439, top
20 chains of 34 to 565), X after reset PASS, layout targets PASS (12 of
12: clock-path slew 49.1 ps at SS, unit skew 78 ps at SS, SLVT 15.18%,
sensor IR 0.402%), flat timing FAIL (setup -35.5 ps, sign-off's path; hold +13.2 ps), idle power PASS (12.0%: idle 3.921 mW, full 32.739 mW), hand-off views built (150 s).
