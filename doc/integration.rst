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
the chip's bumps feed.

Bump plan
---------

The unit needs 45 supply bumps of 16 um on a 43.2 um square pitch over its
die, VDD and VSS alternating in a checkerboard, so that each rail has a bump
every 61 um on the diagonal. The centre row lies on the die's centre line
through the sensor. A VDD bump (B24) lies over the sensor itself, and the
nearest VSS bumps (B23, B25) are 39 and 47 um from its centre.
Each bump lands on one M9 strap of its own net (the mesh has a VDD and a VSS
strap every 21.6 um), and sign-off feeds the rail at three points along that
strap under the pad (``signoff/bpu_bumps.toml``, written by
``python3 scripts/bump_plan.py``). Positions are the pad centres in the
unit's own coordinates. The design draws no bump or pad itself.

.. list-table::
   :header-rows: 1

   * - Bump
     - Net
     - x (um)
     - y (um)
   * - B00
     - VDD
     - 7.632
     - 32.448
   * - B01
     - VSS
     - 47.632
     - 32.448
   * - B02
     - VDD
     - 94.032
     - 32.448
   * - B03
     - VSS
     - 134.032
     - 32.448
   * - B04
     - VDD
     - 180.432
     - 32.448
   * - B05
     - VSS
     - 220.432
     - 32.448
   * - B06
     - VDD
     - 266.832
     - 32.448
   * - B07
     - VSS
     - 306.832
     - 32.448
   * - B08
     - VDD
     - 353.232
     - 32.448
   * - B10
     - VSS
     - 4.432
     - 75.648
   * - B11
     - VDD
     - 50.832
     - 75.648
   * - B12
     - VSS
     - 90.832
     - 75.648
   * - B13
     - VDD
     - 137.232
     - 75.648
   * - B14
     - VSS
     - 177.232
     - 75.648
   * - B15
     - VDD
     - 223.632
     - 75.648
   * - B16
     - VSS
     - 263.632
     - 75.648
   * - B17
     - VDD
     - 310.032
     - 75.648
   * - B18
     - VSS
     - 350.032
     - 75.648
   * - B20
     - VDD
     - 7.632
     - 118.848
   * - B21
     - VSS
     - 47.632
     - 118.848
   * - B22
     - VDD
     - 94.032
     - 118.848
   * - B23
     - VSS
     - 134.032
     - 118.848
   * - B24
     - VDD
     - 180.432
     - 118.848
   * - B25
     - VSS
     - 220.432
     - 118.848
   * - B26
     - VDD
     - 266.832
     - 118.848
   * - B27
     - VSS
     - 306.832
     - 118.848
   * - B28
     - VDD
     - 353.232
     - 118.848
   * - B30
     - VSS
     - 4.432
     - 162.048
   * - B31
     - VDD
     - 50.832
     - 162.048
   * - B32
     - VSS
     - 90.832
     - 162.048
   * - B33
     - VDD
     - 137.232
     - 162.048
   * - B34
     - VSS
     - 177.232
     - 162.048
   * - B35
     - VDD
     - 223.632
     - 162.048
   * - B36
     - VSS
     - 263.632
     - 162.048
   * - B37
     - VDD
     - 310.032
     - 162.048
   * - B38
     - VSS
     - 350.032
     - 162.048
   * - B40
     - VDD
     - 7.632
     - 205.248
   * - B41
     - VSS
     - 47.632
     - 205.248
   * - B42
     - VDD
     - 94.032
     - 205.248
   * - B43
     - VSS
     - 134.032
     - 205.248
   * - B44
     - VDD
     - 180.432
     - 205.248
   * - B45
     - VSS
     - 220.432
     - 205.248
   * - B46
     - VDD
     - 266.832
     - 205.248
   * - B47
     - VSS
     - 306.832
     - 205.248
   * - B48
     - VDD
     - 353.232
     - 205.248

Power that the sign-off counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Static IR and power count each 256x64 SRAM at 1.2 mW, the 64x256 SRAM at
2.5 mW and the sensor at 0.4 mW. Sign-off adds ``power.macro_mw`` to each
instance on top of its Liberty's own internal and leakage power, so the SRAMs
are read from copies of their Liberty without power figures
(``make macro-views``, ``scripts/macro_power_views.py``) and take their whole
figure from ``power.macro_mw``. The sensor's Liberty gives its 0.4 mW as
leakage, which does not depend on the sample rate, and it has no
``power.macro_mw`` entry.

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
