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
