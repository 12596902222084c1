900 MHz trial
=============

The 900 MHz grade (``clk`` at 1,111 ps at SS) was tried in two ways before
any change to the RTL or the clock trees: both levels placed from the RTL of
release 1.1 with the grade's constraints, and the routed layouts of release
1.1 timed again at 1,111 ps. ``flow/common/path_classes.tcl`` sorts every
failing endpoint at the slow corner into a class by its start and end:
ports, clock gate enables, SRAM reads and writes, partition pins, and
register paths, of which those whose launch clock comes more than 50 ps
after the capture clock count as clock skew.

Placed, ideal clocks
--------------------

``make place GRADE=900 THREADS=4`` on commit ``870d8c4`` with the grade's
SDC (the first form, in which chain 19's scan ports still counted from
``clk``). Scan flops, clock gates, derates and uncertainty were in.

.. list-table:: ``report_placed.tcl`` and ``path_classes.tcl`` at ``3_place``
   :header-rows: 1

   * - Level
     - Setup at SS
     - Failing endpoints
     - Cells
     - SLVT
   * - ``bpu_part``
     - +96.7 ps (+152.4 ps at 800 MHz in release 1.1)
     - 0
     - 15,826
     - 20.8%
   * - ``bpu``
     - -237.0 ps
     - 1 (port)
     - 29,814
     - 9.6%

The one failing endpoint::

   port  -237.0  scan_in[19] -> u_sensor_bridge.u_readout.held_data[2]$_SDFFE_NP0P_/SI

Chain 19 holds the ``sensor_clk`` registers, and its scan input counted
from ``clk``. At 1,250 ps ``clk`` and the 10 ns ``sensor_clk`` share a
period, but at 1,111 ps they have none (STA-1010), and the timer then
takes a window of almost nothing. The SDC now times ``scan_in[19]`` and
``scan_out[19]`` from ``sensor_clk``, the input from its falling edge,
because the stitch puts falling-edge flops first in every chain. With
ideal clocks nothing else fails at either level, so the trial's real
classes come from the clock trees.

Release 1.1 routed, timed at 1,111 ps
-------------------------------------

The release's final layouts (``make signoff`` of ``0e216ba``, top variant
``eco2``) with sign-off's SS parasitics, read with the grade's SDC
(``BPU_PERIOD_PS=1111``). The partition's output budgets follow the
period (``result_*`` 661 ps, ``update_credit`` 511 ps).

.. list-table:: Failing endpoints at SS by class
   :header-rows: 1

   * - Level and class
     - Endpoints
     - Worst slack
     - Paths
   * - ``bpu_part``
     - 0
     - +68.0 ps
     -
   * - ``bpu``, clock skew
     - 246
     - -128.6 ps
     - ``u_history.rewind_pending`` (208), ``shift_select`` (18),
       ``u_update_port.port_history`` (17) and ``port_valid`` (2) through
       the fold source and the fold unit into the update dispatch's
       command registers and the history's folds
   * - ``bpu``, ports
     - 315
     - -69.3 ps
     - ``req_valid`` into the history's shift enable (208 bits),
       ``req_pc`` through the index hash into ``lookup_weight_index``
   * - ``bpu``, clock gate enables
     - 2
     - -49.2 ps
     - ``req_valid`` to the prediction gate, ``upd_valid`` to the update
       gate (-34.1 ps)

No SRAM read, SRAM write or partition pin path fails at either level. The
worst path, from the routed top's SS report::

   u_history.rewind_pending$_SDFF_PN0_/CLK   launch clock   508.8 ps
   .../QN  SDFHx1                            63.3
   rebuffer7274 BUFx10, _28905_ INVx11 (49 loads), _28906_ NAND2x2,
   place5624 BUFx3, place5621 BUFx10, place5620 BUFx10 (52 loads)  329.0
   _33997_ AOI22x1 (fold source)             114.0
   nine XOR and XNOR levels (fold unit, update hash)  597.4
   u_dispatch.part_update_weight_index[218]/D          1,612.4 ps
   capture clock (update gate's tree)        413.1 ps after the edge

The data path takes 1,104 ps from the launch clock, against 1,111 ps of
period, and its launch clock comes 96 ps after its capture clock: the
free-running register tree carries six delay buffers that balance it
against the partitions and the gated trees. The select that feeds every
history bit into the fold unit spends 329 ps in its buffer tree before the
multiplexer.

The port paths read as repair left them at 800 MHz, where they had slack:
on ``req_pc[3]`` two BUFx2 and two RVT XNOR2 gates took 600 ps at up to
187 ps of slew. The placed trial, with the grade's budgets, shows none of
them failing, so these are left to the flow's repair at the new period.

What follows
------------

- The fold source's selects become registers of their own, copied so that
  each drives 32 or 66 bits (``rtl/bpu_history.sv``): the 329 ps of select
  buffering and the multiplexer's select input leave the worst path.
- The clock-skew class is then judged again after the tree and at global
  routing of the grade's own run.
