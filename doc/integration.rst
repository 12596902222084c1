Integration notes
=================

Manning-BPU is placed once in each of the twelve cores. This page lists what
you need to place it and to connect it: its outline and pins, the timing it
expects at its ports, its clocks and resets, and the views that the build
writes. The behaviour at the ports is in ``doc/interface.rst``.

Outline and pins
----------------

The die is 362.880 x 237.696 um (estimate until the routed layout is signed
off). Signal pins sit on the four edges by interface.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - North
     - ``clk``, ``rst_n``, ``req_*``, ``pred_*``
     - M5, M7
   * - South
     - ``upd_*``
     - M5, M7
   * - West
     - ``sensor_clk``, ``sensor_rst_n``, ``sensor_readout*``
     - M4, M6
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4, M6

The unit routes signals on M1 to M7. M8 and M9 carry its supply mesh, which
the chip's bumps feed. The bump plan is not yet fixed.

Port timing
-----------

Budgets count from the mean clock arrival at the unit's registers. Each
input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input arrives by
     - Output is needed by
   * - ``req_*``
     - func
     - 500 ps
     - 560 ps before the next edge
   * - ``pred_*``
     - func
     -
     - 560 ps before the next edge
   * - ``upd_*``
     - func
     - 680 ps
     - 680 ps before the next edge
   * - ``sensor_readout*``
     - func
     -
     - 625 ps before the next edge
   * - others
     - func
     - 625 ps
     - 625 ps before the next edge
   * - all
     - shift
     - 3 ns
     - 3 ns before the next edge

Clocks, resets and test
-----------------------

``clk`` runs at 1.25 ns and ``sensor_clk`` at 10 ns, asynchronous to each
other. Both run at 10 ns in scan shift. ``rst_n`` and ``sensor_rst_n`` are
asynchronous, active low, and must stay low for the lengths given in
``doc/interface.rst``. Hold ``scan_en`` and ``test_mode`` at 0 in functional
operation. In shift mode set both to 1.

Views
-----

The build writes, for the top and for ``bpu_part``, a LEF abstract and a
Liberty view per corner, the netlist, the SDC of each mode, and, once routed,
the GDS and SPEF. The sensor's LEF, Liberty (SS, TT, FF) and simulation model
are in ``views/``. They were written from the figures in the requirements and
are estimates until the analog team's own views replace them. The SRAMs have
a typical-only timing model, so every figure that depends on them is an
estimate.
