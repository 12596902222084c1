Top placed with the registered rewind select
============================================

The rewind count now arrives at the history as a one-hot shift select,
decoded into eight register copies as the rewind is accepted (commit
"Rewind shift select as a one-hot register", ``rtl/bpu_history.sv``). The top
was synthesized again from that RTL and placed on the same floorplan as the
run before it, with the partition's views from its placed database
(``ABSTRACT_SOURCE`` 3_place, results within 16 um of the centre end).

``make top-timing``, functional constraints, slow corner, ideal clock,
placement parasitics::

    placed bpu 3_place: setup 43.9 ps, tns 0.0 ps, hold -2.2 ps, 29838 cells,
    4150.3 um2, slvt 9.6%, scan flops 3725, plain flops 0

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Area (um2)
   * - bpu, rewind count register
     - top-4
     - -13.3
     - -13.3
     - 28774
     - 3884.6
   * - bpu, one-hot select
     - top-6
     - +43.9
     - 0.0
     - 29838
     - 4150.3
   * - bpu, one-hot select, column 6 um wider
     - top-7
     - +21.1
     - 0.0
     - 29462
     - 4088.0
   * - bpu_part, results at the centre end
     - part-3
     - +128.4
     - 0.0
     - 15857
     - 1997.9

Both levels are inside the target of -62 ps. The select copies and the
wider select logic add 61 flops and 266 um2 (7%) to the top. The figures are
before the clock tree and rest on the SRAMs' typical-only models and the
partition's abstract, so they are estimates.

The run before it (top-5, the old RTL on the new partition views) placed
at -566.4 ps, with the rewind count path at -566 ps and a second path from
``u_update_port.port_meta[43]`` to ``u_dispatch.req_ready_q`` at -354 ps,
which crosses the whole die from the south port to the north one. That path
passed in this run; it was not examined further.

The widened column (top-7, runs/bpu_top_congestion.rst) kept the top inside
the target at +21.1 ps.

Not checked: setup and hold with a built tree.
