Integration notes
=================

Manning-BPU is placed once in each of the twelve cores. This page lists what
you need to place it and to connect it: its outline and pins, the timing it
expects at its ports, its clocks and resets, and the views that the build
writes. The behaviour at the ports is in ``doc/interface.rst``.

Outline and pins
----------------

The die is 360.288 x 240.256 um, 3:2 to 0.03%. Signal pins sit on the four
edges by interface.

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

The unit needs 40 supply bumps of 16 um on a 43.2 um square pitch over its
die, 5 rows of 8, VDD and VSS alternating in a checkerboard, so that each
rail has a bump every 61 um on the diagonal. The middle row lies on the die's
centre line through the sensor, and the columns stand 21.6 um either side of
the die's north-south centre line, which puts two columns 3 um from the
partitions' supply centre lines. The sensor lies between a VSS bump (B23) and
a VDD bump (B24), each 21.6 um from its centre. Each pad covers a VSS M9
strap 2.7 um west of its centre and a VDD strap 2.7 um east of it (the mesh
has a VDD and a VSS strap every 10.8 um), and sign-off feeds the rail at
three points along its own net's strap under the pad
(``signoff/bpu_bumps.toml``, written by ``python3 scripts/bump_plan.py``).
Positions are the pad centres in the unit's own coordinates. The design draws
no bump or pad itself.

.. list-table::
   :header-rows: 1

   * - Bump
     - Net
     - x (um)
     - y (um)
   * - B00
     - VDD
     - 28.944
     - 33.728
   * - B01
     - VSS
     - 72.144
     - 33.728
   * - B02
     - VDD
     - 115.344
     - 33.728
   * - B03
     - VSS
     - 158.544
     - 33.728
   * - B04
     - VDD
     - 201.744
     - 33.728
   * - B05
     - VSS
     - 244.944
     - 33.728
   * - B06
     - VDD
     - 288.144
     - 33.728
   * - B07
     - VSS
     - 331.344
     - 33.728
   * - B10
     - VSS
     - 28.944
     - 76.928
   * - B11
     - VDD
     - 72.144
     - 76.928
   * - B12
     - VSS
     - 115.344
     - 76.928
   * - B13
     - VDD
     - 158.544
     - 76.928
   * - B14
     - VSS
     - 201.744
     - 76.928
   * - B15
     - VDD
     - 244.944
     - 76.928
   * - B16
     - VSS
     - 288.144
     - 76.928
   * - B17
     - VDD
     - 331.344
     - 76.928
   * - B20
     - VDD
     - 28.944
     - 120.128
   * - B21
     - VSS
     - 72.144
     - 120.128
   * - B22
     - VDD
     - 115.344
     - 120.128
   * - B23
     - VSS
     - 158.544
     - 120.128
   * - B24
     - VDD
     - 201.744
     - 120.128
   * - B25
     - VSS
     - 244.944
     - 120.128
   * - B26
     - VDD
     - 288.144
     - 120.128
   * - B27
     - VSS
     - 331.344
     - 120.128
   * - B30
     - VSS
     - 28.944
     - 163.328
   * - B31
     - VDD
     - 72.144
     - 163.328
   * - B32
     - VSS
     - 115.344
     - 163.328
   * - B33
     - VDD
     - 158.544
     - 163.328
   * - B34
     - VSS
     - 201.744
     - 163.328
   * - B35
     - VDD
     - 244.944
     - 163.328
   * - B36
     - VSS
     - 288.144
     - 163.328
   * - B37
     - VDD
     - 331.344
     - 163.328
   * - B40
     - VDD
     - 28.944
     - 206.528
   * - B41
     - VSS
     - 72.144
     - 206.528
   * - B42
     - VDD
     - 115.344
     - 206.528
   * - B43
     - VSS
     - 158.544
     - 206.528
   * - B44
     - VDD
     - 201.744
     - 206.528
   * - B45
     - VSS
     - 244.944
     - 206.528
   * - B46
     - VDD
     - 288.144
     - 206.528
   * - B47
     - VSS
     - 331.344
     - 206.528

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
other. Both run at 10 ns in scan shift. ``clk`` enters at the north edge and
reaches the registers of the top and of all four partitions about 475 ps
later at the slow corner (top-10 after its clock tree, an estimate before
extraction). Clock paths are held to 75 ps of slew at every corner.

The scan chains on ``clk`` hold 563 or 564 flops each, so a pattern shifts in
564 cycles. Chains 0 to 15 pass 125 top flops and then one partition chain,
chains 16 to 18 hold top flops only, and chain 19 holds the 34 flops of
``sensor_clk``. ``rst_n`` and ``sensor_rst_n`` are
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
