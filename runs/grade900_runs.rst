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
