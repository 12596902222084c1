Release 1.2
===========

Release 1.2 is the 800 MHz grade of commit ``d714d48``. Its layouts were
built by r19: ``make signoff`` from a clean clone of ``dc56a66`` (``git
clone``, then ``build/`` linked to an empty folder and the locked limits
copied in), with ``ROUTE_THREADS=7`` and the Makefile's ``THREADS=4``,
started at 2026-12-27T20:39:23Z and ended at 2026-12-28T01:15:03Z (4 h
36 min). The 900 MHz grade's r19, ``make signoff GRADE=900
ROUTE_THREADS=8`` from its own clean clone of ``dc56a66``, ran beside it
from the same minute, and a 4-thread trial of the keep-out stage on r18's
layout ran beside both for their first 50 minutes
(``runs/grade900_runs.rst``), so these run times are not those of a quiet
machine.

``d714d48`` differs from ``dc56a66`` only in ``signoff/pending`` (the two
rows of the 800 MHz top's spacing markers removed) and in records; no file
that a flow stage reads changed. r19's own sign-off of the top failed on
those two rows alone (sign-off: "nothing fails under the pending row ...:
remove the row"). The clone was then moved to ``d714d48`` and the steps
that read sign-off's outputs were run again on the same databases:
``make signoff-top``, flat timing, layout targets, idle power and
``make handoff``; then ``signoff run --release`` on each level.

The 800 MHz grade gives **SIGNOFF PASS** at both levels, and every project
check passes. The 900 MHz grade is not signed off (``runs/grade900_runs.rst``,
r19).

Steps of r19 at 800 MHz
-----------------------

.. list-table:: ``make signoff`` on ``dc56a66`` (``scripts/ci.py``, 13 passed, 1 failed)
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - partition placement
     - passed
     - 315
   * - partition clock tree, routing and GDS
     - passed
     - 1,250
   * - partition views from the routed layout
     - passed
     - 50
   * - ``signoff run`` bpu_part (beside the top's steps)
     - SIGNOFF PASS (28 checks)
     - 363
   * - top placement on the routed partition's views
     - passed
     - 645
   * - top clock tree, routing and GDS
     - passed
     - 5,530
   * - top timing ECO (three rounds), then the keep-out stage
     - passed
     - 7,143
   * - ``signoff run`` bpu
     - SIGNOFF FAIL: 28 checks passed; routing failed on the two stale
       pending rows alone (no marker)
     - 1,035
   * - flat timing
     - PASS: setup +11.4 ps, hold +7.7 ps
     - 253
   * - scan shift
     - PASS
     - 412
   * - unknown outputs after reset
     - PASS
     - 2
   * - layout targets
     - PASS (12 of 12)
     - 148
   * - idle power ratio
     - PASS
     - 571
   * - hand-off views
     - passed
     - 62

Up to the last ECO round the run repeated r18 of ``6041a94`` exactly: the
top's detailed route had 15,162, 2,699, 2,108, 90, 6, 6 and 0 violations
after iterations 0 to 6, the first ECO round's route 1,862, 58, 39, 2, 2 and
0, the second's 272, 23, 13, 2, 2 and 0, and the third round found the
layout within its targets (setup +10.4 ps, hold +13.0 ps on sign-off's
parasitics of ``eco2``) and copied it.

The keep-out stage (``flow/common/wide_keepout.py``,
``flow/common/eco_keepout.tcl``) listed 10 signal nets nearer than 72 nm
to a wide clock wire on M6 or M7, 1 wire end among them, and 953
obstructions. Its detailed route had 243, 23, 21, 5, 5 and then 1
violation in each later iteration, the one between the end obstruction
and ``clknet_port_627``'s own wire, which goes with the obstruction. The
second pass's listing found no net nearer than 72 nm, so the stage ended
after one pass, about 40 minutes after the third round.

Sign-off
--------

``make signoff-top`` at ``d714d48`` (started 01:17:05Z, beside the two
``--release`` runs and the 900 MHz run's sign-off):

``bpu``: SIGNOFF PASS, 29 checks passed (drc, lvs, rtl, routing, slack,
clocks, electrical among them); frozen, antenna, rebuilt, faults and record
not applicable.

``bpu_part`` (r19's own sign-off of the partition, at ``dc56a66``, whose
inputs ``d714d48`` leaves unchanged): SIGNOFF PASS, 28 checks passed; setup
+163.8 ps (SS), hold +6.2 ps (FF), clock slew 40.5 ps (TT), skew 54.5 ps,
port skew 11.6 ps, IR 0.37%, 16.2 mW on the workload: release 1.1's figures.

.. list-table:: Top figures (``build/signoff/bpu/report.json`` of the run at ``d714d48``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS / TT / FF (func)
     - +11.4 / +170.3 / +250.3 ps
   * - Hold, SS / TT / FF (func)
     - +13.0 / +17.4 / +15.0 ps
   * - Port skew on ``clk``, register clock-pin slew (TT), clock skew
     - 31.6 ps, 28.2 ps, 63.5 ps
   * - Data slew, worst (SS)
     - 319.4 ps at ``_28822_/Y``, 0 pins over 320 ps
   * - Static IR drop, power on the workload
     - 0.80%, 81.07 mW (SRAMs 70.22 mW, an estimate)
   * - Cells placed, wire length, router violations, drc markers
     - 34,799, 394,272 um, 0, 0
   * - Line and branch coverage; mutants caught (all, control)
     - 99.2% and 99.1%; 96.7%, 95.0%

The worst data slew is 0.6 ps inside its limit (release 1.1: 293.8 ps);
this margin is thin, and it is the figure to watch when the top is routed
again. Sign-off's drc read 185 of the die's 925 windows, its sampling for
a die of this size.

Project checks
--------------

Scan shift and X after reset read the flow's netlists and the RTL, not
sign-off's outputs, and are r19's at ``dc56a66``; the other checks ran
again at ``d714d48`` on sign-off's new outputs.

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (both netlists, every copy, extracted, func and shift, SS and FF)
     - PASS: setup +11.4 ps, hold +7.7 ps
   * - Scan shift (r19)
     - PASS: partition 4 chains of 439; top 20 chains, 34 to 565 flops
   * - X after reset (r19)
     - PASS: 4 control outputs known from cycle 2
   * - Layout targets
     - PASS, 12 of 12: outline 1.4996 (0.03% from 3:2); clock-path slew
       48.8 ps at SS against the SDC's 75 ps (34.4 ps TT, 33.1 ps FF;
       partition 51.0 ps); sensor halo clean; sensor IR 0.380%; SLVT 10.51%
       top, 17.04% partition, 15.01% of all cells; utilization 87.8% start,
       88.5% final (top)
   * - Clock insertion and skew by group (figures only)
     - SS: 81 ps over every ``clk`` register and SRAM of the unit (409 to
       491 ps), top registers 66 ps
   * - Idle power ratio
     - PASS: 12.0% (idle 3.484 mW, full 29.025 mW at TT)

r19's own runs of flat timing, layout targets and idle power, at
``dc56a66`` on the first sign-off's outputs, gave the same results.

Release bars
------------

``signoff run --release`` on each level at ``d714d48``, on r19's databases,
each with its own ``--out``, started at 01:10Z beside the top's sign-off:

* ``bpu_part``: SIGNOFF PASS, 29 checks passed (record among them: 24 of 24
  figures equal ``runs/signoff.csv``).
* ``bpu``: SIGNOFF PASS, 30 checks passed (record: 25 of 25 figures
  equal). Its drc drew the same 185 windows.

Views built
-----------

``make handoff`` at ``d714d48``, after the top's sign-off, wrote 69 files
to ``build/handoff`` (README, manifest, GDS, LEF, Liberty, SDC, SPEF,
Verilog and 40 logs), with top variant ``keepout``. The manifest names the
commit as ``d714d48de206-dirty`` with 11 files changed or untracked in the
clone: ``runs/signoff.csv`` and ``runs/bpu_placed.png``, which the run
rewrites, and the run's own logs and time stamps in the clone's root.

The 900 MHz grade
-----------------

r19 at 900 MHz (``runs/grade900_runs.rst``, r19): ``make signoff GRADE=900
ROUTE_THREADS=8`` of a clean clone of ``dc56a66``, beside the 800 MHz run.
Partition: SIGNOFF PASS (``bpu_part_900``, 28 checks, setup +75.4 ps).
Top: SIGNOFF FAIL (``bpu_900``, 27 checks passed): setup -35.5 ps at SS (73
endpoints, open under its pending row), and routing cut short by a memory
kill; sign-off's routing check run again alone found no marker. Scan shift,
X after reset, layout targets (12 of 12) and idle power (12.0%) pass; flat
timing fails on the same path (-35.5 ps). Its hand-off views were built
into ``build/grade900/handoff``. The grade is not signed off.
