Integration guide
=================

Manning-BPU is placed once in each of the chip's twelve cores. It is a block
of 360.288 x 240.256 um: four copies of the hardened partition ``bpu_part``
in its corners, a column of top logic between them, and the droop and
thermal sensor ``u_sensor`` at the centre. You connect it through four
interfaces on ``clk`` (request and prediction on the north edge, update on
the south edge, sensor readout on the west edge) and the scan and test ports
on the east edge, and you feed its supply mesh from bumps. The behaviour at
the ports is specified in ``doc/interface.rst`` and the structure behind it
in ``doc/plan.rst``.

The 800 MHz grade is signed off. In release 1.1 both levels, the partition
and the top, give SIGNOFF PASS, and every project check passes (flat timing,
scan shift, unknown outputs after reset, layout targets and idle power). The
900 MHz grade (Speed grades) is not signed off yet, and the changes made
for it since release 1.1 (two in the RTL, the constraints of the
``sensor_clk`` scan chain and ``sensor_rst_n``, and the clock routing) have
not been signed off at 800 MHz either. Unless a table says otherwise, the
figures below are release 1.1's.

The figures in this guide come from this run:

.. list-table:: Runs behind the figures
   :header-rows: 1

   * - Run
     - What it is
     - Record
   * - release 1.1
     - One ``make signoff`` of commit ``0e216ba`` from a clean clone: both
       levels through routing and the top's timing ECO (two rounds, flow
       variant ``eco2``), sign-off of each level (both SIGNOFF PASS), the
       project checks (all pass) and the hand-off views
     - ``runs/release_1_1.rst``

Each table below names its run in its caption. A figure marked *estimate*
rests on the SRAMs' abstracts and typical-only timing views, or on the
sensor's views, which were written from its stated figures.

Speed grades
------------

The unit comes in two speed grades from the same RTL, layout plan, pins and
bump plan: 800 MHz and 900 MHz at the slow corner (SS, 0.63 V, 100 C). The
900 MHz grade drops into the same place in the floorplan. Only the period
and the port budgets that follow from it differ at the boundary (Port
timing), and the minimum core reset is 55 cycles of ``clk`` at 900 MHz
against 48 at 800 MHz (both 60 ns).

``make signoff`` builds and signs off the 800 MHz grade in ``build/``, and
``make signoff GRADE=900`` the 900 MHz grade in ``build/grade900/``, with
``signoff/bpu_900.toml`` and ``signoff/bpu_part_900.toml``. Each grade's
``make handoff`` writes its own views (``build/handoff/`` and
``build/grade900/handoff/``). The constraint files read the period from
``BPU_PERIOD_PS`` (1250 if unset, 1111 for the 900 MHz grade), so set it
when you read ``constraints/*.sdc`` for the faster grade; the hand-off SDC
files carry the numbers already.

Outline and pins
----------------

The die is 360.288 x 240.256 um, 3:2 to 0.03%, and the core is
359.424 x 238.950 um. The unit routes signals on M1 to M7. M8 and M9 carry
its supply mesh, whose pins are on M9, and its abstract obstructs every
layer that it occupies, so no chip wire crosses it.

.. list-table:: Placed blocks, release 1.1 (lower left and upper right, um)
   :header-rows: 1

   * - Instance
     - Cell
     - Orientation
     - Lower left
     - Upper right
   * - ``u_part0`` (north-west)
     - ``bpu_part``
     - R0
     - 0.432, 125.520
     - 149.904, 239.460
   * - ``u_part1`` (north-east)
     - ``bpu_part``
     - MY
     - 210.384, 125.520
     - 359.856, 239.460
   * - ``u_part2`` (south-west)
     - ``bpu_part``
     - MX
     - 0.432, 0.564
     - 149.904, 114.504
   * - ``u_part3`` (south-east)
     - ``bpu_part``
     - R180
     - 210.384, 0.564
     - 359.856, 114.504
   * - ``u_sensor``
     - ``droop_thermal_sensor``
     - R0
     - 175.144, 112.128
     - 185.144, 128.128

Signal pins sit on the four edges by interface. The table gives the pins'
centres on the routed top, as the pin placer left them inside the regions
that ``flow/bpu/pins.tcl`` sets.

.. list-table:: Signal pins, release 1.1
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position (um)
     - Layers (pins)
   * - North (y = 240.214)
     - ``req_*``, ``req_ready`` among them
     - 49
     - x = 169.500 to 174.108
     - M5
   * - North
     - ``clk``, ``rst_n``
     - 2
     - x = 174.972, 175.068
     - M5
   * - North
     - ``pred_*``
     - 73
     - x = 175.184 to 183.120
     - M7 (63), M5 (10)
   * - South (y = 0.035)
     - ``upd_*``
     - 639
     - x = 151.548 to 208.284
     - M5 (460), M7 (179)
   * - West (x = 0.035)
     - ``sensor_clk``, ``sensor_rst_n``, ``sensor_readout*``
     - 19
     - y = 118.992 to 122.076 (``sensor_clk`` at 122.076)
     - M6 (18), M4 (1)
   * - East (x = 360.246)
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 42
     - y = 114.972 to 125.264
     - M4 (22), M6 (20)

The west and east pins lie in the plain channels between the northern and
southern partitions, which are 11.016 um high.

Clocks
------

The unit has two clocks. Both are asynchronous to each other, and the unit
needs no phase relation between them.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Clocks
   * - ``clk``
     - ``clk`` (north)
     - 1.25 ns (800 MHz grade) or 1.111 ns (900 MHz grade), at SS
     - 10 ns
     - The core: tables, pipelines, ports, readout register, all four
       partitions through their clock gates
   * - ``sensor_clk``
     - ``sensor_clk`` (west)
     - 10 ns
     - 10 ns
     - The sensor and the sensor side of its crossings, 35 sinks

``clk`` enters through a BUFx12f at its pin and runs down the column to a
root beside the sensor, from which the top's trees and the four
partitions' clock gates are fed (``doc/plan.rst``, Clock structure and
gating). ``sensor_clk`` drives a small tree from a BUFx12f at its
pin.

Insertion delay
~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the top's registers,
not from the clock pin (Port timing). That mean is sign-off's reference, and
it is the insertion delay that you see at the ports.

.. list-table:: Clock figures at the ports, release 1.1 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - ``clk``, mean arrival at the top's registers
     - 452.1
     - 340.5
     - 276.8
     -
   * - ``sensor_clk``, mean arrival at its registers
     - 171.3
     - 125.8
     - 101.4
     -
   * - ``clk`` port skew over 1,955 port registers
     - 29.3
     - 23.9
     - 21.4
     - 62.5
   * - ``sensor_clk`` port skew over 3 port registers
     - 11.1
     - 4.9
     - 2.7
     - 500
   * - Slew at a register clock pin (judged at TT)
     -
     - 29.7
     -
     - 60

The project's layout check reads the late insertion of each clock sink on
the final layout, the partitions' registers included, and the slew at every
pin of both trees against the SDC's clock-path limit of 75 ps (6% of the
``clk`` period), at each corner and in both modes. The slew in shift mode is
the same as in the functional mode.

.. list-table:: Late clock insertion by sink group, make check-layout in release 1.1 (ps, min / mean / max)
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - Top registers (3,691)
     - 462 / 484 / 525
     - 345 / 364 / 405
     - 275 / 295 / 336
   * - Top SRAM clock pins (3)
     - 430 / 445 / 452
     - 318 / 330 / 335
     - 255 / 264 / 269
   * - ``u_part0`` registers (1,756)
     - 448 / 495 / 508
     - 341 / 373 / 383
     - 278 / 302 / 311
   * - ``u_part1`` registers (1,756)
     - 447 / 493 / 506
     - 339 / 371 / 382
     - 276 / 300 / 310
   * - ``u_part2`` registers (1,756)
     - 433 / 480 / 493
     - 331 / 364 / 374
     - 272 / 296 / 306
   * - ``u_part3`` registers (1,756)
     - 433 / 479 / 492
     - 331 / 363 / 374
     - 272 / 296 / 306
   * - Skew over every ``clk`` register and SRAM of the unit
     - 95
     - 87
     - 82
   * - ``sensor_clk`` sinks (35)
     - 167 / 183 / 187
     - 126 / 134 / 137
     - 102 / 108 / 110
   * - **Worst clock-path slew, either tree (limit 75)**
     - **73.1**
     - 67.6
     - 65.8

A partition copy counts as the arrival at its clock pin (246 and 245 ps for
the northern copies and 231 ps for each of the southern ones at SS) plus the
partition's tree.

Every pin of both trees is within the 75 ps limit at every corner. The
highest slew is at the input of the clock buffer ``clkbuf_update_429`` in
the update tree, 73.1 ps at SS in both modes (67.6 ps at TT and 65.8 ps at
FF), which leaves 1.9 ps of margin.

What your clock must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clk`` at 1.25 ns in functional operation and ``sensor_clk`` at 10 ns,
  and both at 10 ns while the chains shift. ``sensor_clk`` may have any
  phase against ``clk``.
- Balance your tree so that the registers that launch into or capture from
  the unit's ports are clocked together with the unit's registers, which
  see ``clk`` 452.1 ps after its pin at SS (340.5 ps at TT, 276.8 ps at FF).
  The unit's Liberty views carry that insertion in their arcs. If you time
  against the budgets instead, treat the unit's ``clk`` pin as a clock sink
  with that insertion.
- An edge at the pin no slower than sign-off assumed. The SDC drives each
  clock port from a ``BUFx2_ASAP7_75t_R``, which gives 24.0 ps of slew at
  the ``clk`` pin at SS, 15.9 ps at TT and 11.9 ps at FF, and within 0.2 ps
  of these at the ``sensor_clk`` pin (``make check-layout`` in release 1.1).
  Each clock pin loads one BUFx12f input (2.3 fF at SS) and its short wire.
  A slower edge adds to the insertion delay and to the slew inside the tree,
  which is within 1.9 ps of the 75 ps clock-path limit at one buffer input
  at SS.
- Jitter within the uncertainty that the SDC reserves on both clocks: 38 ps
  for setup and 10 ps for hold.

Resets
------

``rst_n`` resets the core and ``sensor_rst_n`` the sensor domain. Both are
active low and asynchronous at the pins. Each is sampled by a two-flop
synchronizer on its clock (``rtl/bpu_reset_sync.sv``) and used as a
synchronous reset inside, since the kit's scan flops have no asynchronous
reset. Each synchronized reset is also passed into the other domain
(``rtl/bpu_reset.sv``), so a reset of either domain clears both ends of
every crossing.

You may assert and release either reset at any time against the clocks.
Hold each low for at least the minimum length in the Reset table of
``doc/interface.rst``, which covers the synchronizer, the crossing into the
other domain and three cycles of the slower clock. Keep both clocks running
while either reset is low, because the resets act only on clock edges. The
unit accepts no request or update until its tables are cleared after the
core reset (``doc/interface.rst``, Reset), and it shows this with
``req_ready`` and ``upd_ready`` at 0.

``rst_n`` is timed against ``clk`` with an input budget of 625 ps at
800 MHz and 556 ps at 900 MHz, and ``sensor_rst_n`` against ``sensor_clk``
with 5,000 ps (Port timing). Because
each reset is sampled first by a synchronizer, you may drive it from any
clock.

Port timing
-----------

The SDC (``constraints/bpu_func.sdc`` and ``constraints/bpu_shift.sdc``,
which the flow reads through ``flow/bpu/flow.sdc``) sets the port budgets
from the specification's figures, which ``signoff/bpu.limits.toml`` locks.
Each time is referenced to the clock pin of the register nearest the mean
clock arrival (``at_mean_arrival``, which the SDC sources from the sign-off
installation), so it counts from the moment the unit's registers see the
edge. An input budget is the
time after that edge by which the input arrives. An output budget is the
time that your logic needs after the port before the next edge. The minimum
is 0 ps on all ports, so your inputs may change right at the edge and your
registers see the outputs change no earlier than it. The SDC drives each
input from a ``BUFx2_ASAP7_75t_R`` and loads each output with 5 fF.

.. list-table:: Port budgets (ps) at 800 and 900 MHz, constraints/bpu_func.sdc and bpu_shift.sdc
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input arrives by
     - Output needed for
   * - Request
     - ``req_valid``, ``req_pc``, ``req_rewind``, ``req_rewind_count``
     - ``clk``
     - 500 and 445
     -
   * - Request ready, prediction
     - ``req_ready``, ``pred_valid``, ``pred_taken``, ``pred_meta``
     - ``clk``
     -
     - 560 and 498
   * - Update
     - ``upd_valid``, ``upd_pc``, ``upd_history``, ``upd_branch``,
       ``upd_taken``, ``upd_meta``, ``upd_repair``, ``upd_config``
     - ``clk``
     - 680 and 605
     -
   * - Update ready
     - ``upd_ready``
     - ``clk``
     -
     - 680 and 605
   * - Sensor readout
     - ``sensor_readout``, ``sensor_readout_valid``
     - ``clk``
     -
     - 625 and 556
   * - Sensor reset
     - ``sensor_rst_n``
     - ``sensor_clk``
     - 5,000
     -
   * - Core reset
     - ``rst_n``
     - ``clk``
     - 625 and 556
     -
   * - Scan data, chains 0 to 18
     - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 625 and 556
     - 625 and 556
   * - Scan data, chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``sensor_clk`` (the input from its falling edge)
     - 5,000
     - 5,000
   * - Test controls
     - ``scan_en``, ``test_mode``
     - none
     - held constant
     -
   * - Every port in shift mode
     -
     - ``clk``, ``sensor_clk``
     - 3,000
     - 3,000

Each ``clk`` budget is a share of the period, rounded up to whole ps: 40% for
the request, 44.8% for the prediction, 54.4% for the update interface and
50% for the rest. Ports on ``sensor_clk`` take 50% of its 10 ns. Chain 19
holds the ``sensor_clk`` registers, falling-edge ones first, so its ports
count from ``sensor_clk``. In release 1.1 (commit ``0e216ba``)
``sensor_rst_n`` had 625 ps on ``sensor_clk``, and ``scan_in[19]`` and
``scan_out[19]`` 625 ps on ``clk``.

``scan_en`` and ``test_mode`` are not timed: sign-off holds them at 0 in
the functional mode and at 1 in shift mode, and the flow cuts their paths
(``flow/bpu/flow.sdc``). Drive them from static registers (Scan and test).

The table below gives the worst slack of each interface in the top's
sign-off in release 1.1. For an output it is the slack at the port. For an
input it is the worst slack of the endpoints whose worst path starts at one
of the interface's ports (sign-off's ``sta.tsv`` keeps one path per endpoint).

.. list-table:: Worst slack by interface (ps), release 1.1, functional mode unless marked
   :header-rows: 1

   * - Interface
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - Request in
     - +13.6
     - +192.4
     - +279.0
     - +47.6
     - +26.3
     - +12.2
   * - Request ready out
     - +283.7
     - +397.9
     - +462.0
     - +137.1
     - +95.5
     - +71.0
   * - Prediction out
     - +431.1
     - +504.3
     - +542.5
     - +78.2
     - +48.8
     - +31.2
   * - Update in
     - +28.8
     - +152.5
     - +218.9
     - +24.0
     - +24.3
     - +10.5
   * - Update ready out
     - +189.3
     - +267.6
     - +315.3
     - +196.8
     - +139.2
     - +106.1
   * - Sensor readout out
     - +287.2
     - +372.4
     - +421.6
     - +158.8
     - +113.7
     - +87.1
   * - ``rst_n`` in
     - +277.4
     - +386.6
     - +444.7
     - +83.8
     - +45.0
     - +24.5
   * - ``sensor_rst_n`` in
     - +9,190.8
     - +9,235.0
     - +9,257.3
     - +46.1
     - +31.7
     - +22.6
   * - ``scan_in`` (shift mode)
     - +1,464.7
     - +1,578.9
     - +1,650.5
     - +17.4
     - +16.0
     - +14.5
   * - ``scan_out`` (shift mode)
     - +6,565.8
     - +6,657.2
     - +6,715.0
     - +124.2
     - +71.1
     - +41.0

Every port meets its budget at every corner. Of the ports, the request
input has the least setup slack, +13.6 ps at SS from ``req_pc[3]`` to a
weight index register of the history, and the update input follows with
+28.8 ps at SS, from ``upd_valid`` to the enable of the update clock gate.
The top's worst setup slack, +10.4 ps at SS, lies on an internal path from
the history's rewind logic to a weight index register of the update dispatch
(``runs/bpu_top_worst_paths.rst``). The worst hold of the unit is the
update input's +10.5 ps at FF, from ``upd_meta[7]`` to its port register,
and the request input follows with +12.2 ps at FF. Shift mode meets with at
least +919.9 ps of setup and +10.5 ps of hold.

Every data pin meets the 320 ps slew limit at every corner. The highest
data slew is 293.8 ps, at ``_32289_/Y`` at SS.

Partition budgets
-----------------

The partition is signed off alone against budgets that stand for the top
around it (``constraints/bpu_part_func.sdc``). Its ports all lie on its
inner edge on M4, and the same hardened block serves all four corners, so
one set of budgets must hold in all four placements and orientations. The
partition's views record a mean clock insertion of 240.4 ps at SS
(``bpu_part_clock.mk`` beside its views), which the top's clock tree
balances against.

.. list-table:: Partition budgets (ps) and slack in its own sign-off, release 1.1
   :header-rows: 1

   * - Ports
     - Budget
     - Setup SS
     - Hold FF
   * - ``lookup_*``
     - in by 300
     - +370.9 (estimate)
     - +6.2 (estimate)
   * - ``update_valid``, ``update_weight_*``, ``update_taken``,
       ``update_tag*``, ``update_alloc*``
     - in by 300
     - +321.2
     - +16.3
   * - ``rst_n``
     - in by 300
     - +687.4
     - +25.6
   * - ``result_*``
     - 800 needed outside
     - +163.8
     - +45.2
   * - ``update_credit``
     - 650 needed outside
     - +441.9
     - +42.5
   * - ``scan_in``
     - in by 300
     - +715.0
     - +11.2
   * - ``scan_out``
     - 650 needed outside
     - +341.7
     - +77.7

The lookup figures end at SRAM address pins, so they rest on the SRAM's
typical-only view. Each pair of budgets on one path adds up to at most
1,250 ps. Shift mode gives each port 3,000 ps, as at the top.

Flat timing (``make check-flat-timing``, ``scripts/flat_timing.py`` and
``flow/common/flat_timing.tcl``) replaces the budgets by the real paths. It
reads both levels' netlists with sign-off's extracted parasitics and joins
four copies of the partition's SPEF to the top's, so that each copy carries
its wires in its placement and orientation, and times the whole unit
at SS and FF in both modes. It groups the paths inside each copy, from the
top into a copy, and from a copy to the top.

.. list-table:: Flat timing per partition copy (ps), functional mode, make check-flat-timing in release 1.1
   :header-rows: 1

   * - Paths
     - ``u_part0`` (R0)
     - ``u_part1`` (MY)
     - ``u_part2`` (MX)
     - ``u_part3`` (R180)
   * - Inside the copy, setup SS
     - +207.0
     - +207.0
     - +207.0
     - +207.0
   * - Inside the copy, hold FF (estimate)
     - +7.7
     - +7.7
     - +7.7
     - +7.7
   * - Top into the copy, setup SS
     - at least +191.7
     - at least +191.7
     - +126.9
     - +136.7
   * - Top into the copy, hold FF
     - +49.5
     - +41.4
     - +51.4
     - +55.5
   * - Copy to the top, setup SS
     - +191.3
     - +240.8
     - +207.5
     - +271.6
   * - Copy to the top, hold FF
     - +37.5
     - +37.8
     - at least +52.5
     - +49.2

The reports keep the 20 worst paths of each group, and a copy with none of
them has at least the slack of the twentieth. The inside hold ends at SRAM
write-data pins. All paths of all four copies meet in both modes, so the
partition's budgets hold in all four contexts. The flat run as a whole
passes. Its worst setup is +10.4 ps at SS, on the same path as in
sign-off, and its worst hold is the inside hold, +7.7 ps at FF in both
modes.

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

Static IR drop
--------------

The specification allows 2% of static drop on each rail, shared between the
levels because their drops add: 0.5% inside a partition and 1.5% at the top,
with at most 1% at the sensor's pins. The partition's sign-off feeds each
rail ideally at its 21 M6 pin straps. The top's sign-off feeds each rail at
the 60 points of the bump plan and draws each partition's whole current at
the middle of its pin straps, so the two drops add at a partition's cells.
Both runs are at TT with the workload's power and a 0.70 V supply, and both
are estimates, because the SRAMs and the sensor count at their stated power.

.. list-table:: Static IR drop (% of 0.70 V), release 1.1 (estimate)
   :header-rows: 1

   * - Where
     - Limit
     - VDD
     - VSS
     - Source
   * - Inside the partition, from its pins
     - 0.5
     - 0.372
     - 0.318
     - partition sign-off
   * - Top, worst node (column cells beside the chooser SRAM)
     - 1.5
     - 0.679
     - 0.665
     - top sign-off
   * - Top, at ``u_part0``'s pins
     -
     - 0.597
     - 0.561
     - top sign-off's voltage map
   * - Top, at ``u_part1``'s pins
     -
     - 0.648
     - 0.526
     - top sign-off's voltage map
   * - Top, at ``u_part2``'s pins
     -
     - 0.518
     - 0.663
     - top sign-off's voltage map
   * - Top, at ``u_part3``'s pins
     -
     - 0.565
     - 0.612
     - top sign-off's voltage map
   * - Both levels, worst partition cell (at most)
     - 2.0
     - 1.051
     - 0.983
     - sum of the first two rows
   * - Sensor pins
     - 1.0
     - 0.374
     - 0.387
     - ``make check-layout``

The rows per partition copy are read from the top's voltage maps
(``build/signoff/bpu/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``) at the
points where the top draws each copy's current. The sum adds the worst drop
inside the partition to the top's worst node, which bounds the drop at any
partition cell from above. ``doc/plan.rst`` (Power grid) gives the grid
and how its sections share the drop.

Power
-----

Sign-off computes power at TT on the bench's workload, with the activity of
the netlist simulation (``test=workload``: requests in three cycles of four,
an update every tenth cycle, then an idle and a back-to-back window) and
the extracted parasitics. The activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table:: Power on the workload at TT (mW), release 1.1 (estimate)
   :header-rows: 1

   * - Part
     - Power
   * - Unit
     - 81.66
   * - Four partitions, 16.20 each (10 SRAMs at 12.19 of it)
     - 64.81
   * - Top SRAMs (2 x 1.2 and 2.5) and the sensor (0.4), with the nets
       that their outputs drive
     - 5.42
   * - Top standard cells, the rest (clock tree 3.82 of it)
     - 11.43
   * - Energy of the 4,883 ns workload
     - 398.7 nJ

Power that sign-off counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Static IR and power count each 256x64 SRAM at 1.2 mW, the 64x256 SRAM at
2.5 mW and the sensor at 0.4 mW. Sign-off adds ``power.macro_mw`` to each
instance on top of its Liberty's own internal and leakage power, so the SRAMs
are read from copies of their Liberty without power figures
(``make macro-views``, ``scripts/macro_power_views.py``) and take their whole
figure from ``power.macro_mw``. The sensor's Liberty gives its 0.4 mW as
leakage, which does not depend on the sample rate, and it has no
``power.macro_mw`` entry.

Idle power
~~~~~~~~~~

When the front end idles, the unit's clock gates stop the tree next to its
root (``doc/plan.rst``, Clock structure and gating). The specification
limits idle standard-cell power, with the clock running and no request or
update, to 15% of full load. ``make check-idle-power``
(``scripts/idle_power.py``) simulates both levels' netlists on the
workload, takes the activity of the full window (2,143.125 to 2,643.125 ns)
and of the idle window (4,268.125 to 4,568.125 ns), and computes power at TT
with the extracted parasitics of both levels.

.. list-table:: Idle against full load (mW at TT), make check-idle-power in release 1.1
   :header-rows: 1

   * - Part
     - Full
     - Idle
     - Idle / full
   * - Clock tree
     - 9.281
     - 1.835
     - 19.8%
   * - Flip-flops
     - 11.777
     - 1.406
     - 11.9%
   * - Logic
     - 8.672
     - 0.224
     - 2.6%
   * - Top standard cells
     - 13.127
     - 3.280
     - 25.0%
   * - Each partition's standard cells
     - 4.124 to 4.190
     - 0.046 to 0.047
     - 1.1%
   * - **Standard cells (limit 15%)**
     - **29.725**
     - **3.464**
     - **11.7%**
   * - SRAMs and sensor, left out (estimate)
     - 81.880
     - 5.943
     - 7.3%

The SRAM and sensor row comes from the platform's and the sensor's own
Liberty power, not from the figures that sign-off counts.

Scan and test
-------------

Every flop is a scan flop, and the flow stitches the chains after placement
(``flow/scan/stitch_chains.tcl``). The unit has 20 chains, 10,749 flops in
all, with ``scan_in[k]`` and ``scan_out[k]`` at the ends of chain ``k``. Each
partition has four chains of 439 flops, and the top puts a segment of its own
``clk`` flops, the ones nearest the partition's scan pins, in front of each.
No chain mixes the clocks.

.. list-table:: Scan chains, make check-scan in release 1.1
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in shift order
     - Length
     - Output
   * - 0 to 3
     - ``clk``
     - 125 top, then ``u_part0`` chain 0 to 3 (439)
     - 564
     - as shifted in
   * - 4 to 7
     - ``clk``
     - 125 top, then ``u_part1`` chain 0 to 3 (439)
     - 564
     - as shifted in
   * - 8 to 11
     - ``clk``
     - 125 top, then ``u_part2`` chain 0 to 3 (439)
     - 564
     - as shifted in
   * - 12 to 15
     - ``clk``
     - 125 top, then ``u_part3`` chain 0 to 3 (439)
     - 564
     - as shifted in
   * - 16, 17
     - ``clk``
     - top
     - 564
     - as shifted in
   * - 18
     - ``clk``
     - top
     - 563
     - inverted
   * - 19
     - ``sensor_clk``
     - top, 27 falling-edge flops first
     - 34
     - as shifted in

A pattern therefore shifts in 564 cycles of ``clk``, and the ``sensor_clk``
chain in 34 cycles of ``sensor_clk``. ``scan_out[18]`` gives the inverse of
the bits shifted into ``scan_in[18]``, because the chain passes an odd number
of inversions.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
10 ns. ``test_mode`` opens every clock gate and ``scan_en`` selects the scan
inputs. Change ``scan_in`` after the falling edge and read ``scan_out``
before the rising edge, so that a falling-edge flop at the head of the
``sensor_clk`` chain counts one cycle like the others. The shift-mode SDC
gives each port 3 ns of the 10 ns period, and the chains meet it (Port
timing). In functional operation both controls stay at 0, as
``doc/interface.rst`` requires. Drive them from static registers of your
test controller: the unit does not time them, and sign-off and the
equivalence checks hold them constant in each mode. The constraints have no
separate capture mode (``test_mode`` at 1 with ``scan_en`` at 0).

``make check-scan`` (``scripts/scan_shift.py``) reads the routed netlists,
traces each chain from its ports, and simulates the shift of random data
through all 20 chains in Verilator, with the resets released for half of the
1,528 cycles and asserted for the other half. In release 1.1 all 20 chains
matched for 964 cycles or more, and the partition's four chains matched for
839 cycles or more. The simulation has no delays, so the timing of the shift comes
from sign-off's shift mode.

The sensor
----------

``u_sensor`` (``droop_thermal_sensor``) is the analog team's supply-droop and
thermal sensor, a 10 x 16 um black box at the die centre. Its signal pins are
on its west edge on M6 and its supply pins on M7, fed by M8 straps of its own
from the M9 mesh. A 3 um halo around it holds no cell and no signal below M5
(``make check-layout`` in release 1.1: 0 instances and 0 signal shapes on
M1 to M4 in the halo). It samples on the rising edge of ``sensor_clk``.

You set it up and read it through the core. A configuration packet on the
update port writes ``sensor_control`` (enable and trim), and each sample
appears on ``sensor_readout`` with ``sensor_readout_valid`` high for one
``clk`` cycle (``doc/interface.rst``, Configuration packets and Sensor
readout). At a 10 ns ``sensor_clk`` a new sample arrives about every eighth
``clk`` cycle while the sensor is enabled.

Crossings
~~~~~~~~~

Every signal between the domains crosses in ``u_sensor_bridge`` and
``u_reset``, and each crossing is listed in ``signoff/bpu.toml`` with its
scheme. The SDC bounds each crossing between registers to one ``clk``
period (1,250 ps) with ``set_max_delay`` and drops its hold check.

.. list-table:: Crossings between clk and sensor_clk, release 1.1
   :header-rows: 1

   * - Scheme
     - From
     - To
     - Crossings
   * - Two-flop synchronizer
     - ``u_sensor_bridge.u_readout.held_toggle`` (sample toggle),
       ``u_sensor_bridge.u_trim.request``, ``u_sensor_bridge.u_trim.acknowledge``
     - their synchronizers in the other domain
     - 3
   * - Reset
     - ``u_reset.u_core_reset_sync.u_sync.q``, ``u_reset.sensor_reset``
     - the reset synchronizers in the other domain
     - 2
   * - Qualified by the request
     - ``u_sensor_bridge.u_trim.send_trim``, ``send_enable`` (``clk``)
     - ``sensor_trim``, ``sensor_enable`` (``sensor_clk``)
     - 9
   * - Qualified by the toggle
     - ``u_sensor_bridge.u_readout.held_data`` (``sensor_clk``)
     - ``sensor_readout`` (``clk``)
     - 16
   * - Scan output, shift only
     - ``u_reset.u_core_reset_to_sensor.q``
     - ``scan_out[19]``
     - 1

Sign-off's crossing check finds these 31 and no other. The worst bounded path
is the core reset into its ``sensor_clk`` synchronizer, +919.9 ps at SS. The
bench runs its configuration test, with back-to-back trim writes, at two
phases of ``sensor_clk`` against ``clk`` and the combined reset at a third
(``doc/verification.rst``, Bench runs).

Timing at the sensor's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample is captured on the falling edge of ``sensor_clk``, 5 ns after the
rising edge that launches it, and ``trim`` and ``enable`` are launched on the
falling edge too, so each side has about half a period.

.. list-table:: Slack at the sensor (ps), release 1.1 (estimate)
   :header-rows: 1

   * - Path
     - Setup SS
     - Hold FF
   * - Sensor ``data`` to ``held_data``
     - +3,559.0
     -
   * - ``sensor_trim``, ``sensor_enable`` to the sensor's ``trim``, ``enable``
     - +4,402.0
     - +5,042.0

Views
~~~~~

The sensor's views in ``views/`` were written by the project from the
sensor's stated figures: a 100 MHz sample clock, outputs valid 1.2 ns after
the rising edge (taken as changing no earlier than 0 ns), 0.3 ns of setup
and 0 ns of hold on ``trim`` and ``enable``, and 0.4 mW. They are not
characterized or drawn, so every figure that rests on them is an estimate,
and the SDC derates the sensor's arcs by 10%.

.. list-table:: Sensor views (estimates)
   :header-rows: 1

   * - File
     - Contents
   * - ``views/droop_thermal_sensor.lef``
     - 10 x 16 um, signal pins on the west edge on M6, supply pins on M7, M7
       obstructed except the supply pins
   * - ``views/droop_thermal_sensor_{ss,tt,ff}.lib``
     - One figure per arc at every corner, 0.4 mW as leakage
   * - ``views/droop_thermal_sensor.v``
     - Simulation model: ``data`` holds the trim in bits 15:8 and, in bits
       7:0, a count that goes up by one for each sample taken while enabled

Replace them with the analog team's views when they arrive, and run
sign-off again.

Hand-off views
--------------

``make handoff`` collects every view that chip integration needs in
``build/handoff/``, from the routed databases and sign-off's outputs. It
rebuilds nothing: run ``make signoff-part`` and ``make signoff-top`` first,
with the same ``TOP_VARIANT``, which names the timing ECO's flow variant by
default. It stops on a missing
input, and fails when a layout, view or constraint file differs from the one
that sign-off read, when the parasitics leave a loaded net out, or when an
SDC does not read back alike. A failed run leaves its views and
``PROBLEMS.txt`` but no manifest. You can point it at another build with
``HANDOFF_WORK``, ``HANDOFF_TOP_PARASITICS``, ``HANDOFF_PART_PARASITICS`` and
``HANDOFF_OUT`` (``flow/handoff.mk``). ``make handoff-selftest`` checks that
two bad SDC files are caught.

.. list-table:: Hand-off files (scripts/handoff.py)
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/bpu.gds``, ``gds/bpu_part.gds``
     - The top with its four partitions (the file that the top's sign-off
       judged), and the partition
   * - ``lef/bpu.lef``, ``lef/bpu_part.lef``
     - Abstracts with signal and supply pins, obstructed over every occupied
       layer
   * - ``lib/bpu_{slow,typical,fast}.lib``, ``lib/bpu_part_*.lib``
     - Timing models at SS, TT and FF
   * - ``verilog/bpu.v``, ``verilog/bpu_part.v``
     - Netlists after scan insertion and the last layout stage
   * - ``spef/bpu_{SS,TT,FF}.spef``, ``spef/bpu_part_*.spef``
     - Sign-off's extracted parasitics
   * - ``sdc/bpu_{func,shift}.sdc``, ``sdc/bpu_part_*.sdc``
     - Constraints of each mode in ps and fF, with no file sourced. The
       partition's hold its budgets
   * - ``lef/``, ``lib/``, ``verilog/droop_thermal_sensor*``
     - The sensor's views as the design uses them (estimates)
   * - ``README.txt``, ``manifest.txt``, ``logs/``
     - Notes, each file's size and sha256 with the commit that built it,
       and the sessions that wrote the views

Each Liberty view is one corner's timing model of the routed level with its
extracted parasitics and propagated clocks, so the insertion delay given
under Clocks is inside its arcs. It is written without a driving cell on the
inputs. The SDC files are
written by ``write_sdc`` from the routed design at SS, so each port budget is
referenced to one register's clock pin, which ``README.txt`` names. The GDS
holds the SRAMs and the sensor as empty cells, whose layout comes from their
owners. Timing figures that rest on the SRAMs' typical-only models, and all
figures of the sensor's views, are estimates.

In release 1.1, ``make handoff`` ran as the last step of ``make signoff``
and wrote 68 files to ``build/handoff``. Every SDC read back alike, and the
824 signal ports of the top and the 343 of the partition agree between the
netlist, the LEF and the three Liberty views. The manifest names the commit
as ``0e216babe51a-dirty``, because the sign-off steps rewrite
``runs/signoff.csv`` in the build's own checkout. The hand-off found
SIGNOFF PASS in the sign-off record of both levels.

Rebuilding
----------

You need the machine's ``signoff`` command, ORFS in ``$FLOW_HOME`` with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3
(``README.md``). ``make signoff`` (``scripts/ci.py signoff``) rebuilds both
levels and judges them. Start it from a clean checkout, because each step is
a make target that reuses the databases it finds. It takes hours (2 h 32 min
for release 1.1, with nothing else on the machine), runs synthesis and
placement on ``THREADS`` threads (4 by default) and the clock tree, routing
and ECO stages on ``ROUTE_THREADS`` (14 by default; their databases do not
depend on the count, ``runs/bpu_top_run_time.rst``), and goes on after a failed step, ending
with a count of the passed and failed steps.

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Target
     - Output
   * - Partition placement, clock tree, routing and GDS
     - ``make part-place part-final``
     - ``build/flow``, ``build/flow_route``
   * - Partition views from the routed layout
     - ``make part-views``
     - ``build/flow_route/bpu_part/views``
   * - Top placement on those views, clock tree, routing and GDS
     - ``make top-place top-final``
     - ``build/flow_route``
   * - Timing ECO on the routed top, as a flow variant of its own
     - ``make top-eco``
     - ``build/flow_route/results/asap7/bpu/$(TOP_VARIANT)``
   * - Sign-off of each level, recorded in ``runs/signoff.csv``
     - ``make signoff-part signoff-top``
     - ``build/signoff/bpu_part``, ``build/signoff/bpu``
   * - Project checks
     - ``make check-flat-timing check-scan check-x-reset check-layout
       check-idle-power``
     - ``build/flat_timing``, ``build/layout_targets`` and the scripts' output
   * - Hand-off views
     - ``make handoff``
     - ``build/handoff``

``make signoff`` ends with ``make handoff``. To rebuild only the views after
new sign-off runs, run ``make signoff-part signoff-top`` and then
``make handoff``. ``RECORD=`` leaves ``runs/signoff.csv`` as it is. The
other targets, for one stage or one check, are listed in ``README.md`` and
the ``Makefile``.
