Design plan
===========

Manning-BPU is the direction predictor of a client CPU core. It combines a
TAGE predictor, a hashed perceptron of 32 weight tables and a small
perceptron chooser, and predicts all eight slots of a 32-byte fetch block in
every cycle at 800 MHz in ASAP7 at the slow corner (SS, 0.63 V, 100 C). The
unit is built from four copies of one hardened partition, ``bpu_part``,
placed in the corners of the die, and a top level, ``bpu``, that holds the
shared logic in a column between them. A supply-droop and thermal sensor,
an analog black box, sits at the exact centre of the die.

The behaviour at the ports is specified in ``doc/interface.rst``. This page
gives the structure behind it: the pipeline, the memories, the clocks and
resets, the floorplan, and the budgets that follow from them. Figures marked
*estimate* rest on the SRAMs' abstract and typical-only timing model or on
the sensor's written views.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - SRAMs
   * - Top
     - ``bpu``
     - 1
     - request hashing, speculative history and 36 folded copies, fold unit,
       update decode and dispatch, bimodal table, chooser, merge tree,
       configuration registers, sensor crossings, reset and clock gating
     - 2 x ``fakeram_256x64`` (bimodal), 1 x ``fakeram7_64x256`` (chooser)
   * - Partition
     - ``bpu_part``
     - ``u_part0`` (NW, R0), ``u_part1`` (NE, MY), ``u_part2`` (SW, MX),
       ``u_part3`` (SE, R180)
     - one tagged table, ``WEIGHT_TABLES`` weight tables, tag compare,
       partial sums, eight-entry update buffer
     - 10 x ``fakeram_256x64``
   * - Sensor
     - ``droop_thermal_sensor``
     - ``u_sensor``
     - black box, 10 x 16 um
     - none

Partition ``k`` holds tagged table ``k`` and weight tables ``8k`` to
``8k+7``. The partition never knows its rank: every index, tag and command
arrives computed from the top, so one hardened block serves all four corners.

Prediction pipeline
-------------------

A request accepted at edge ``n`` is predicted by the end of cycle ``n+4``
and sampled by the front end at edge ``n+5``. The requirement allows six
cycles, so one stage is held in reserve for the partial sums' path from the
corners to the merge registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered result
     - Place
   * - ``n``
     - indices and tags of all 36 tables, hashed from ``req_pc`` and the
       folded copies
     - column, north half for partitions 0 and 1, south half for 2 and 3
   * - ``n+1``
     - row addresses in the 40 partition SRAMs
     - partitions
   * - ``n+2``
     - per-slot tag hit, counter and partial sum; bimodal row address
     - partition result registers at the inner corner; bimodal SRAMs
   * - ``n+3``
     - per-slot total sum, provider, alternate and bimodal counter; chooser
       row address
     - merge registers around the sensor halo; chooser SRAM
   * - ``n+4``
     - chooser decision, ``pred_taken`` and ``pred_meta``
     - output registers at the north edge

Each SRAM's read data is used only in the cycle after its read, because the
next access replaces it. The bimodal and chooser indices are therefore piped
by one and two cycles.

Stage budgets
~~~~~~~~~~~~~

Each stage has 1,250 ps less 38 ps of setup uncertainty. The SRAM's
clock-to-output is 218 ps in its typical view, 240 ps with the 10% derate
that a typical-only view takes.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``req_pc`` port to the index registers
     - arrives at 500 ps; about 700 ps remain for the three-level XOR hash
       and the wire from the north edge to the southern index registers
   * - index registers to SRAM address
     - one level of address multiplexer and up to 160 um of wire into the
       partition
   * - SRAM read to result registers
     - 240 ps of SRAM, then the tag compare or the eight-input adder tree
   * - result registers to merge registers
     - up to 200 um from a partition corner to the centre, then a four-input
       13-bit addition and the provider priority
   * - chooser read to ``pred_*`` registers
     - 240 ps of SRAM, the four-term chooser sum, the final multiplexer and
       about 120 um of wire to the north edge
   * - ``pred_*`` registers to the port
     - leave by 652 ps (560 ps of the cycle belong to the front end)
   * - ``upd_*`` port to the port register
     - arrives at 680 ps and is registered at the south edge; ``upd_valid``
       also reaches the ``req_ready`` register at the north edge in the
       remaining 532 ps

Update path
-----------

The south port registers an update at edge ``m``. In cycle ``m`` the fold
unit recomputes the 36 folds from ``upd_history``, the hash gives every
index and tag, and the decoder turns the metadata and outcome into one
command for each partition and one for the top's own tables. The five
command registers load at edge ``m+1``, each beside its destination, and
each buffer takes its command at edge ``m+2``.

Each buffer serves its head in order: a read in the first cycle in which
the SRAMs it touches are idle, the modified rows registered in the next
cycle, and a write in the next idle cycle after that. At three requests in
four cycles every partition SRAM is idle one cycle in four, and an update
needs two of those, so one update in ten cycles loads the idle cycles to
80%. The tagged table's banks are split by set, so each lookup reads one and
leaves the other idle.

Credits return at the edge after an entry leaves, and the top counts free
entries. No ready signal crosses a partition boundary combinationally. The
throttle in ``doc/interface.rst`` keeps updates moving when requests arrive
in every cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Size (um)
     - Count
     - Power (mW, estimate)
   * - Tagged, per partition
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 2
     - 1.2 each
   * - Weights, per partition
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 8
     - 1.2 each
   * - Bimodal, top
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 2
     - 1.2 each
   * - Chooser, top
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1
     - 2.5

Both macros are single-port with all pins on one edge on M4, and have only a
typical timing view. Every SRAM sits behind a wrapper with its own clock
gate. The platform's behavioural model of the 256x64 macro ORs each write
into the old word, and the 64x256 ships without a model, so ``views/`` holds
the project's own models with a plain write.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``clk``
     - ``clk`` (north)
     - 1.25 ns
     - 10 ns
     - core, tables and pipelines
   * - ``sensor_clk``
     - ``sensor_clk`` (west)
     - 10 ns
     - 10 ns
     - sensor side of the crossings, asynchronous to ``clk``

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. Uncertainty is 38 ps
for setup and 10 ps for hold on both clocks in both modes, and timing uses
5% OCV on cells and nets and 10% on the SRAMs.

Each domain's reset is synchronized by two flops in its own domain and used
as a synchronous reset, so every flop can be a scan flop. Each synchronized
reset is also synchronized into the other domain. The synchronized reset is
ORed into the enable of every clock gate. The reset lengths and their
derivation are in ``doc/interface.rst``.

Clock structure and gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the north edge and runs on a trunk to a root at the die
centre. From the root, branches feed the top's registers and one
architectural clock gate per partition, placed beside the partition's clock
pin. Those gates, and the top's gates for the prediction pipeline and the
update path, open only while a lookup or an update is in flight, during
reset, or while a buffer holds an entry or a credit is on its way back. In
idle the tree therefore stops next to its root, which is what holds idle
standard-cell power under 15% of full load: leaf gates alone would leave the
whole tree toggling. Every gate's test enable is ``test_mode``.

As built, the tree has a root buffer at each clock port, and the partition
gates and SRAM gates stand beside their macro's clock pin with a buffer at
the SRAM's pin. The tree builder hangs the SRAM gates on a short tree of
their own beside the register tree, balanced to it. Hung on the register
tree's leaves instead, the partition's SRAMs were clocked 45 ps after its
flops and hold repair at their inputs ran out of buffers
(``runs/bpu_part_clock_tree.rst``), so the SRAM clocks do not hang on the
register tree at either level.

The sensor crossing
~~~~~~~~~~~~~~~~~~~

The sensor's outputs are valid at most 1.2 ns after the rising edge of
``sensor_clk``, and their earliest change is taken as 0 ns. The sample is
therefore captured on the falling edge, 5 ns after the rising one, and
``trim`` and ``enable`` are launched on the falling edge too, which leaves
about half a period for setup and for hold on both sides. A toggle
synchronized by two flops qualifies each sample into ``clk``. Trim and
enable cross by request and acknowledge, and only the newest pending write
is sent next.

Test
----

Every flop is a scan flop, and chains never mix clock domains. Each
partition has four chains. The top has three chains on ``clk`` and one on
``sensor_clk``, and brings the partitions' 16 chains to the east edge, 20 in
all. No chain ends on the first stage of a synchronizer. Scan ports are
declared in the RTL of both levels and stitched by the flow.

Sizes
-----

The cell counts below were taken at the first synthesis of each level
(Yosys with the ASAP7 RVT slow library, SRAMs as black boxes, before scan,
buffering and the clock tree) and at the first placement by the flow
(``make part-place`` and ``make top-place``, with scan flops, clock gates and
timing repair).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - First synthesis
     - Placed
   * - ``bpu_part``, ``WEIGHT_TABLES`` = 6
     -
     - 10,397
     -
   * - ``bpu_part``, ``WEIGHT_TABLES`` = 8
     - 22,000
     - 12,572
     - 15,857
   * - ``bpu_part``, ``WEIGHT_TABLES`` = 10
     -
     - 15,012
     -
   * - ``bpu`` (own logic)
     - 15,000
     - 21,582
     - 29,462
   * - Unit (``WEIGHT_TABLES`` = 8)
     - 103,000
     - 71,870
     - 92,890

``WEIGHT_TABLES`` stays at 8. The placed unit is within 10% of the planned
103,000 cells, and only 8 gives the planned 43 SRAMs. At 10 the placed unit
would come to about 105,000 cells (scaled from the synthesis counts), but
with 51 SRAMs and a partition two SRAMs wider. Nothing was padded to reach a
size. The partition is smaller than planned because its tables are SRAMs and
its buffer holds eight 128-bit commands. The top is larger than planned
because the history and its 36 folded copies, with the four-way reload
multiplexer and the rewind shifter, take about 10,000 cells, and the port
register and dispatch hold about 1,200 flops.

Outlines
~~~~~~~~

The partition holds 7,022 um2 of SRAM and about 2,000 um2 of placed standard
cells, 9,121 um2 in all at its first placement as the flow counts it. At 54% of the core that is a
core of 150.336 x 111.780 um (16,805 um2) and a die of 151.200 x 112.860 um.
The shape is chosen so that the top comes out 3:2 with a 55 um column and
channels under 12 um. The top's die is 362.880 x 237.696 um (ratio 1.527), with a column
60.48 um wide and plain channels 10.776 um high. The column is 6 um wider
than the 3:2 outline allows: the first global route overflowed in the
strips beside the chooser SRAM, where up to 535 wires met about 492 usable
tracks, and each strip needed 2.2 um more at 90% use. The outline is
therefore 1.8% off 3:2, which stays open. All figures
rest on the SRAMs' abstract views.

RTL freeze and die outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``31c9424``, the last change to ``rtl/``. The
first pass through clock trees, routing and sign-off of both levels called
for no RTL change, and line and branch coverage stand at 99.2% and 99.1%.
Any later RTL change needs a reason from a report, a review or a failing
test, and is listed with it in ``runs/``.

The outline follows from the frozen RTL at 54% starting utilization of the
partitions:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Area (um2)
   * - Partition core at 54%
     - 150.336 x 111.780
     - 16,805
   * - Partition die
     - 151.200 x 112.860
     - 17,064
   * - Top die, four partitions and a 60.48 um column
     - 362.880 x 237.696
     - 86,255

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - Top, north (request, prediction, clock, reset)
     - 124
     - M5, M7
   * - Top, south (update)
     - 639
     - M5, M7
   * - Top, west (sensor)
     - 19
     - M4, M6
   * - Top, east (test)
     - 42
     - M4, M6
   * - Partition, inner edge
     - 343
     - M4

Every partition pin is on M4. A copy mirrored about its x axis puts a pin at
the mirrored height, and no placement puts both M4 and M6 pins of the
mirrored copies on their tracks, so a single layer is used. The 343 pins take
about one M4 track in six along the 112 um edge.

Floorplan
---------

The die has a 3:2 outline with the four partitions in its corners at 54%
starting utilization, counted as standard cells and macros over the core as
the flow counts it. A column runs north to south between them and holds the
top's logic and SRAMs. The west and east channels between the north and
south partitions are plain, at most 12 um high, and carry only the sensor
and test wires.

From north to south the column holds the request and prediction ports, the
index registers of the northern partitions, the bimodal SRAMs, the sensor at
the die centre with the merge registers around its halo, the chooser SRAM,
the index registers of the southern partitions, and at the south edge the
update port, the fold unit, the speculative history with its folded copies,
and the update dispatch. The history lies beside the fold unit so that a
repair stays local. Only ``req_pc`` goes south and only the northern
tables' folded copies go north.

The sensor has a 3 um halo that is a hard placement blockage and a routing
blockage on M1 to M4. Its signal pins are on its west edge on M6 and its
supply pins on M7, fed by its own M8 and M9 stack.

Partition
~~~~~~~~~

The ten SRAMs stand in back-to-back pairs (R0 beside MY), so that every pin
edge faces a logic channel. The eight weight SRAMs run along the outer edge
and the tagged pair sits nearest the inner edge, which carries every signal
pin. The sum and compare logic lies between the SRAMs and the inner edge,
and the result registers sit at the corner nearest the die centre.

Power grid
~~~~~~~~~~

Partitions route M1 to M6 and bring their supply pins out on M6. The top
routes M1 to M7, runs M7 straps across the partitions and an M8 and M9 mesh
over the whole die, fed from bumps that ``doc/integration.rst`` places. The
2% static drop budget per rail is split as 0.5% inside a partition and 1.5%
at the top. The sensor's pins may drop at most 1%.
