Release 1.1
===========

Release 1.1 is commit ``0e216ba``, built by one ``make signoff`` from a clean
clone of it (``git clone``, then ``build/`` linked to an empty folder and the
locked limits copied in), on this machine with ``THREADS=4`` and
``ROUTE_THREADS=14`` as the Makefile pins them. Nothing else ran on the
machine during the build. The run started at about 2026-12-26T18:47Z and
ended at 2026-12-26T21:19:33Z (2 h 32 min).

Both levels give **SIGNOFF PASS**, and every project check passes.

Steps
-----

.. list-table:: ``make signoff`` on ``0e216ba`` (``scripts/ci.py``, 14 passed, 0 failed)
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - partition placement
     - passed
     - 422
   * - partition clock tree, routing and GDS
     - passed
     - 898
   * - partition views from the routed layout
     - passed
     - 62
   * - ``signoff run`` bpu_part (beside the top's steps)
     - SIGNOFF PASS
     - 292
   * - top placement on the routed partition's views
     - passed
     - 720
   * - top clock tree, routing and GDS
     - passed
     - 2,981
   * - top timing ECO on the routed database, two rounds
     - passed
     - 2,648
   * - ``signoff run`` bpu
     - SIGNOFF PASS
     - 971
   * - flat timing
     - PASS
     - 293
   * - scan shift
     - PASS
     - 465
   * - unknown outputs after reset
     - PASS
     - 3
   * - layout targets
     - PASS (12 of 12)
     - 164
   * - idle power ratio
     - PASS
     - 425
   * - hand-off views
     - PASS (68 files)
     - 67

The top's detailed route had 13,153, 2,373, 1,988, 100, 2, 2 and 0
violations after iterations 0 to 6, the same counts as route-leafspan-3w
(``runs/bpu_top_run_time.rst``), which routed the same placement at the same
thread count.

The timing ECO
--------------

Both rounds read sign-off's parasitics of the layout before them
(``signoff run --only parasitics``).

.. list-table:: ECO rounds (``flow/common/eco_timing.tcl``, run logs)
   :header-rows: 1

   * - 
     - first round (``eco``)
     - second round (``eco2``)
   * - before repair: setup, hold (worst corner)
     - -36.8 ps, -4.9 ps
     - +7.1 ps, +8.5 ps (under the round's 10 ps margins, so it ran)
   * - slew repair
     - 31 pins found; 14 nets split halfway, 12 cells resized, 17 buffers
     - 5 pins found; 1 cell resized, 3 buffers
   * - setup repair
     - 75 endpoints; 43 cells resized, 32 of them to another threshold
     - 1 endpoint; 2 cells resized, 1 to another threshold
   * - hold buffers
     - 11
     - 2
   * - cells changed, nets unrouted
     - 66 (26 swapped in place, wires kept), 85
     - 7, 8
   * - detailed route: violations after each iteration, wall time
     - 1,974, 98, 63, 5, 5, 0; 15 min 37 s
     - 84, 9, 8, 0; 13 min 17 s

Sign-off
--------

``bpu_part``: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable. Setup +163.8 ps (SS), hold
+6.2 ps (FF), clock slew 40.5 ps (TT), skew 54.5 ps, port skew 11.6 ps, IR
0.37%, 16.2 mW on the workload: the same figures as release 1.0.

``bpu``: SIGNOFF PASS, 29 checks passed (drc, lvs, rtl, routing, slack,
clocks, electrical among them); frozen, antenna, rebuilt, faults and record
not applicable.

.. list-table:: Top figures, release 1.1 run (``build/signoff/bpu/report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS / TT / FF (func)
     - +10.4 / +152.5 / +218.9 ps
   * - Hold, SS / TT / FF (func)
     - +17.4 / +16.0 / +10.5 ps
   * - ``sensor_clk`` paths (DR-13), in sign-off's reports
     - setup from ``u_sensor`` +3,559 ps (SS); hold in the ``sensor_clk``
       group +46.1 ps (SS), +19.8 ps (FF)
   * - Port skew on ``clk``, SS / TT / FF
     - 29.3 / 23.9 / 21.4 ps (bar 62.5 ps)
   * - Register clock-pin slew (TT), clock skew
     - 29.7 ps at ``u_dispatch.upd_ready_q`` (bar 60 ps), 59.3 ps
   * - Data slew, worst (SS)
     - 293.8 ps at ``_32289_/Y``, 0 pins over 320 ps
   * - Static IR drop
     - 0.68%
   * - Power on the workload
     - 81.66 mW (SRAMs 70.23 mW, an estimate)
   * - Cells placed, wire length, router violations, drc markers
     - 34,719, 388,094 um, 0, 0
   * - Line and branch coverage; mutants caught (all, control)
     - 99.2% and 99.1%; 96.7%, 90.0%

The worst setup and hold paths are in ``runs/bpu_top_worst_paths.rst``.

Sign-off's drc note says that the deck ran on 185 of the die's 925 windows
of 10 um, its sampling for a die of this size.

Project checks
--------------

.. list-table:: Project checks, release 1.1 run
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (both netlists, every copy, extracted, func and shift, SS and FF)
     - PASS: setup +10.4 ps, hold +7.7 ps
   * - Scan shift
     - PASS: partition 4 chains of 439; top 20 chains, 34 to 564 flops
   * - X after reset
     - PASS: 4 control outputs known from cycle 2
   * - Layout targets
     - PASS, 12 of 12: outline 1.4996 (0.03% from 3:2); clock-path slew
       73.1 ps at SS at ``clkbuf_update_429/A`` against the SDC's 75 ps
       (67.6 ps TT, 65.8 ps FF; partition 51.0 ps); sensor halo clean;
       sensor IR 0.39%; SLVT 8.41% top, 17.04% partition, 14.36% of all
       cells; utilization 87.7% start, 88.4% final (top)
   * - Clock insertion and skew by group (figures only)
     - SS: 95 ps over every ``clk`` register and SRAM of the unit (430 to
       525 ps), top registers 63 ps
   * - Idle power ratio
     - PASS: 11.7% (idle 3.464 mW, full 29.725 mW at TT)

The clock-path slew at ``clkbuf_update_429/A`` is 1.9 ps inside the limit.
Its net, ``clknet_update_439``, carries the wide clock rule but was routed on
M4 and M5 at the default width (``runs/bpu_top_run_time.rst``, section on the
routed clock nets' layers); this margin is thin, and it is the figure to
watch when the top is placed or routed again.

Release bars
------------

``signoff run --release`` on each level, on the release run's databases,
each with its own ``--out``, started at 21:21 UTC after ``make signoff`` had
ended:

* ``bpu_part``: SIGNOFF PASS, 29 checks passed (record among them: the 24
  figures equal ``runs/signoff.csv``).
* ``bpu``: SIGNOFF PASS, 30 checks passed (record: 25 figures equal). Its drc
  drew the same 185 windows as the run's own sign-off.

Four more drc readings of the top followed, ``signoff run --only drc`` with
``--seed`` 1 to 4, run side by side with their own ``--out``: each drew 185
windows and passed, with 167,125, 166,628, 162,072 and 164,258 markers in
the rules that stock blocks also break (163,547 in the release run), which
shows that other windows were drawn. How many of the 925 windows the five
readings cover together was not counted.

Views built
-----------

``make handoff``, the last step of ``make signoff``, wrote 68 files to
``build/handoff`` (the same set as release 1.0; ``doc/integration.rst``,
section Hand-off views). The manifest names the commit as
``0e216babe51a-dirty``: the one changed file in the clone was
``runs/signoff.csv``, which the sign-off steps rewrite with ``--record``, and
which the repository now holds as written by this run.
