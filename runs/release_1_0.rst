Release 1.0
===========

Release 1.0 is commit ``30461a7``, built by one ``make signoff`` from a clean
clone of it (``git clone``, then ``build/`` linked to an empty folder), on
this machine with ``THREADS=4`` and ``ROUTE_THREADS=8`` as the Makefile pins
them. Other runs shared the machine from time to time, which changes the
run times but not the results. The run started at 2026-12-25T18:31:47Z and
ended at 2026-12-25T23:07:12Z (4 h 35 min).

The design is **not signed off**. The partition gives SIGNOFF PASS. The top
meets setup and hold at every corner, but its sign-off gives SIGNOFF FAIL,
4 data pins stay over the slew limit at SS, and the project's clock-path
slew check fails on one clock pin.

Steps
-----

.. list-table:: ``make signoff`` on ``30461a7`` (``scripts/ci.py``)
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - partition placement
     - passed
     - 545
   * - partition clock tree, routing and GDS
     - passed
     - 1,875
   * - partition views from the routed layout
     - passed
     - 61
   * - top placement on the routed partition's views
     - passed
     - 1,138
   * - top clock tree, routing and GDS
     - passed
     - 5,490
   * - top timing ECO on the routed database
     - passed
     - 3,014
   * - ``signoff run`` bpu_part
     - SIGNOFF PASS
     - 316
   * - ``signoff run`` bpu
     - SIGNOFF FAIL (exit 2)
     - 1,834
   * - flat timing
     - PASS
     - 427
   * - scan shift
     - PASS
     - 544
   * - unknown outputs after reset
     - PASS
     - 6
   * - layout targets
     - FAIL (exit 2)
     - 343
   * - idle power ratio
     - PASS
     - 752
   * - hand-off views
     - PASS (68 files)
     - 178

Sign-off
--------

``bpu_part``: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable. Its figures equal part-signoff-3's
in every field of ``runs/signoff.csv``.

``bpu``: SIGNOFF FAIL, 27 checks passed, drc and lvs among them.

* slack fails on one item only: the pending row
  ``bpu:slack:setup/func/SS`` matches nothing, because setup is met
  (+7.8 ps at SS, ``upd_valid`` to the update gate's enable), and sign-off
  asks for the row to be removed. Every other slack item passes.
* electrical is open: 4 data pins over 320 ps at SS in both modes (worst
  326.9 ps at ``_31936_/Y``, then ``place5680/Y`` 322.8 ps), none at TT or FF.

.. list-table:: Top figures, release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS / TT / FF (func)
     - +7.8 / +139.7 / +211.2 ps
   * - Hold, SS / TT / FF (func)
     - +4.1 / +10.0 / +9.5 ps
   * - Port skew, clock slew (TT), clock skew
     - 45.7 ps, 58.2 ps, 90.2 ps
   * - Static IR drop
     - 0.70%
   * - Power on the workload
     - 81.82 mW (SRAMs 70.23 mW, an estimate)
   * - Cells placed, wire length
     - 34,774, 386,147 um

Project checks
--------------

.. list-table:: Project checks, release run
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (both netlists, every copy, extracted)
     - PASS: setup +7.4 ps, hold +3.5 ps
   * - Scan shift
     - PASS: partition 4 chains of 439; top 20 chains, 34 to 564 flops
   * - X after reset
     - PASS: 4 control outputs known from cycle 2
   * - Layout targets
     - FAIL, 11 of 12: clock-path slew 81.0 ps at SS at
       ``clkbuf_update_439/A`` (74.5 ps TT, 72.7 ps FF) against the SDC's
       75 ps; outline 1.4996, sensor halo, sensor IR 0.39%, SLVT 14.39% of
       all cells, utilization and skew figures pass
   * - Idle power ratio
     - PASS: 11.6% (idle 3.463 mW, full 29.905 mW at TT)

Release bars
------------

``signoff run --release`` on each level, on the release run's databases,
each with its own ``--out``:

* ``bpu_part``, run from 19:16 to 19:34 UTC, once the partition's stages of
  the release run had finished and before its own ``signoff-part`` step:
  SIGNOFF PASS, 29 checks passed.
* ``bpu``, run from 22:44 to 23:19 UTC, after the top's sign-off step, while the
  project checks ran: SIGNOFF FAIL, 28 checks passed; failed: slack (the
  same pending row that matches nothing) and electrical (the 4 slew pins,
  which the release bars do not let stand open).

Views built
-----------

``make handoff``, the last step of ``make signoff``, wrote 68 files to
``build/handoff``: ``gds/bpu.gds`` (the file that the top's sign-off judged,
copied) and ``gds/bpu_part.gds``; ``lef/bpu.lef`` and ``lef/bpu_part.lef``;
Liberty of both levels at slow, typical and fast, written one corner a
session; ``verilog/bpu.v`` and ``verilog/bpu_part.v``; SPEF of both levels
at SS, TT and FF; standalone SDC of both levels in both modes; the sensor's
LEF, Liberty at three corners and model; the logs of each view's checks,
``README.txt`` and ``manifest.txt``. The manifest names the commit as
``30461a7-dirty``: the one changed file in the clone was
``runs/signoff.csv``, which the sign-off steps rewrite with ``--record``.

Not run, or failed
------------------

* The top is not signed off: the stale pending row, the 4 slew pins and the
  clock-path slew at ``clkbuf_update_439/A``.
* The project's layout check fails on the clock pin ``clkbuf_update_439/A``,
  which sign-off's electrical check does not list among its 4 pins; the
  project's check reads every pin of both trees against the SDC's
  ``-clock_path`` limit.
