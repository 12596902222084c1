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

The behaviour at the ports is specified in ``doc/interface.rst``, and the
unit as built, with its sign-off figures, in ``doc/integration.rst``. This
page gives the structure behind it: the pipeline, the memories, the clocks
and resets, the floorplan, and the budgets that follow from them. Figures marked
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

The flow repairs hold to 20 ps at the fast corner, and the timing ECO on the
routed top to 10 ps with sign-off's parasitics. The ECO runs in two rounds,
each on sign-off's extraction of the layout before it, because a round
cannot see the wires of the buffers that it adds. On top-10 the first round
left -16.2 ps where it had estimated -13.9 ps, and the second took that to
-3.6 ps in its own estimate. The second round repairs only a layout that
misses the round's targets (the 10 ps margins, and no pin over a slew or
capacitance limit); otherwise it copies the first round's layout, since a
round's detailed route takes up every net again and costs about as much as
the top's first detailed route (``runs/bpu_top_run_time.rst``). The margin covers a weakness
of the flow's sessions: they load the slow and fast libraries together, and
OpenSTA then finds no match for some fast arcs of the RVT XOR, XNOR and
half-adder cells (STA-1111), so a hold path through those cells may read
slower in the flow than it is, which hides a hold miss. Sign-off and the
project's flat timing load one corner a session and see the fast library's
own arcs. A partition also keeps 4 to 6 ps for the hold that it loses in
flat timing against its own sign-off.

Each domain's reset is synchronized by two flops in its own domain and used
as a synchronous reset, so every flop can be a scan flop. Each synchronized
reset is also synchronized into the other domain. The synchronized reset is
ORed into the enable of every clock gate except the update port's field
gate, which opens on ``upd_valid`` alone: its flops have no reset and are
read only with the port's valid bit. The reset lengths and their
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
whole tree toggling. Every gate's test enable is ``test_mode``. The update
port register's valid bit, and the history's 16 copies of it, run on the free
clock, and its 637 field flops take a gate of their own,
``u_port_clock_gate``, open while ``upd_valid`` is 1, so that no port reaches
the update gate's enable: the update gate opens for the commands after the
port register. On the free clock the field flops took the idle ratio to
15.7% in r14 at 900 MHz, over the 15% limit (``runs/grade900_runs.rst``).
The port gate stands at the centre of its flops, near the south edge, and
its tree is balanced like the others by delay in front of the gate, so its
clock comes about 260 ps before its flops' (trial t15 at 900 MHz: 221 ps
against a mean of 481 ps). ``upd_valid`` arrives 605 ps after the reference
register's clock at 900 MHz and needs about 60 ps to the enable, which
leaves about 50 ps, but only with the port's input buffer at its pin: the
placer had pulled it 122 um north towards its other loads, and the enable
then missed by 65.6 ps after the tree's repair (t15). The tree step moves
each port buffer that drives a gate's enable to its pin.

The top's ``clk`` tree is built by the flow's own scripts, not by the tree
builder, because the tree builder's branches in the narrow column left long
wires with up to 214 ps of slew at the slow corner (top-9). ``clk`` enters
through a BUFx12f at its port on the north edge and runs down the column's
centre line on repeaters at most 40 um apart to a BUFx16f root 5 um north of
the sensor, 2 um beyond its halo. The root drives these trees:

.. list-table::
   :header-rows: 1

   * - Tree
     - Loads
   * - ``regs``
     - the free-running registers
   * - ``predict``, ``predict_srams``
     - the prediction gate's registers, and on a short tree of their own
       from the same gate, the three SRAM gates
   * - ``update``
     - the update gate's registers
   * - ``parts_north``, ``parts_south``
     - the clock gates beside ``u_part0`` and ``u_part1``, and beside
       ``u_part2`` and ``u_part3``

The prediction and update gates each stand at the centre of their own loads
and are reached from the root over repeaters, so that their clock comes as
late as the enables from the request and update ports need. Both are LVT
``ICGx3`` cells, like the clock buffers. Four copies of each gate, one per quarter of its registers,
were tried and left out: at global routing they gained 0.6 ps over the
single LVT gate (``runs/bpu_top_gate_copies.rst``). The SRAMs are
clocked ahead of the registers that their read paths reach, since those
paths carry the SRAM's access time and the chooser's sum. A tree splits its
loads in half across their longer side until at most 16 remain, which a leaf
buffer drives from their centre. A register leaf whose loads span more than
45 um (width plus height) is split again at the widest gap between them and
both parts hang on the node above: routed, a leaf of two groups 35 um apart
gave its registers 66.85 ps of clock slew at TT against sign-off's 60
(``runs/bpu_top_run_time.rst``). Every other buffer stands halfway between
its two children, so both branches hang on equal wire, and a segment longer
than 40 um gets repeaters along it; in the two gated trees the segments run to
60 um. With 40 um segments the latest quarter of the update gate's leaves hung
behind two repeaters on one branch of over 80 um, about 35 ps after the median
leaf, and the leaf balancing below delayed the rest of the tree towards them,
which the gate's enable paid for: at global routing, 60 um segments took the
update enable 17 ps and the prediction enable 33 ps further from their limit
(``runs/bpu_top_clock_ndr.rst``). The partition pairs hang on segments of
up to 50 um, so that the partitions' own insertion starts early. The tree
builder builds only ``sensor_clk``'s tree, of 35 sinks.

After the trees are built, each SRAM clock pin gets a buffer at the pin,
every clock driver whose loads see over 45 ps at the slow corner is
upsized, and a net still over 60 ps gets a repeater halfway to its loads.
Every inner net of the trees (one that reaches only clock buffers and gates)
that spans more than 30 um is routed at three times the minimum width and
double spacing on M6 and M7, the upper clock layers, which cuts its wire
resistance there to a third (twice the width, tried first, breaks the kit's
rules M6.W.3 and M7.W.3, which forbid a width that is an even multiple of
the minimum); pins keep
the default width, since the rule on all 846 inner nets and every layer left
22,987 router violations after the first pass, and on M4 and M5 the rule left
108 rectangle violations (the technology LEF's RECTONLY rule) that the router did not
clear. The rule's 64 nm spacing is under the LEF's 72 nm beside an M6 or M7
wire wider than 32 nm, and the detailed router keeps default-width wires at
64 nm beside the wide ones, so sign-off's routing check finds spacing
markers there (r18: 20 at 800 MHz, 61 at 900 MHz; ``runs/grade900_runs.rst``).
72 nm in the rule stopped global routing, and raised after routing it did
not move the router's neighbours. The keep-out stage at the end of ``make
top-eco`` (``make top-keepout``) lists the signal nets nearer than 72 nm to
a wide wire and routes them again with routing obstructions from 32 to
64 nm beside the wide wires, which hold a neighbour a track further out; in
r19 it left no marker at either grade (10 nets at 800 MHz, 30 at 900 MHz,
one pass each).
The trees are then balanced at the slow corner, first the leaves
of each register tree (delay buffers in front of a leaf whose registers
come more than 20 ps before the tree's 95th percentile) and then the trees
(delay buffers in front of a tree more than 10 ps before the latest, and
for a gated tree in front of its gate, whose enable comes from the request
or update port and needs the later clock). A
partition counts at its clock pin's arrival plus the mean insertion of its
own registers, which its views record, so the partitions' registers and the
top's arrive together, as the port budgets of both levels assume.

The partition's tree is the tree builder's, from a BUFx12f at its clock pin.
Its SRAM gates hang on a short tree of their own beside the register tree,
balanced to it. Hung on the register tree's leaves instead, the SRAMs were
clocked 45 ps after the flops and hold repair at their inputs ran out of
buffers (``runs/bpu_part_clock_tree.rst``).

Both levels' SDC limit the slew on clock paths to 75 ps at every corner,
6% of the period. The top's trees are built to 45 ps at the slow corner on
the placement estimate, with repeaters only over 60 ps, and their long inner
nets are wide, because at the default width routed clock nets came out up to 1.5
times slower than the estimate (81.0 ps at the update tree's top node in
release 1.0, at most 54 ps estimated). A repeater limit of 50 ps instead put
one repeater on the update tree beside its driver, a stage of pure delay
below the update gate that took the gate's enable 38 ps worse
(``runs/bpu_top_clock_ndr.rst``). The partition's tree is built to
55 ps. Both keep clock pins under the 60 ps that sign-off allows at the typical corner:
the kit has one RC corner, so a wire-bound net is nearly as slow at the
typical corner as at the slow one (1.09 times on top-9's worst register clock
pin). ``scripts/layout_targets.py`` reads the slew at every pin
of both trees on the final layout, at each corner and in both modes, and
fails ``make signoff`` where one is over.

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
partition has four chains. The top puts a segment of its own ``clk`` flops,
the ones nearest the partition's scan pins, in front of each of the
partitions' 16 chains, and fills three more ``clk`` chains and one
``sensor_clk`` chain, 20 in all on the east edge. The segments are sized so
that the 19 ``clk`` chains differ by one flop at most, since the longest
chain sets the shift time. No chain ends on the first stage of a
synchronizer. Scan ports are declared in the RTL of both levels and
stitched by the flow (``flow/scan/stitch_chains.tcl``). The chains as built
are listed in ``doc/integration.rst`` (Scan and test).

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

The partition holds 7,022 um2 of SRAM and 2,022 um2 of standard cells as
synthesized, with each flop counted at its scan twin's size, 9,044 um2 in all.
At 54% that calls for a core of 16,748 um2. The column between the partitions is
60.48 um wide inside the top's core margins: the first global route at 55 um
overflowed in the strips beside the chooser SRAM, where up to 535 wires met
about 492 usable tracks, and each strip needed 2.2 um more at 90% use
(``runs/bpu_top_congestion.rst``). The plain channels between the north and
south partitions carry only the sensor and test wires and are held between
10 and 12 um.

With the column and channels fixed, the partition's shape sets the die's
ratio: two partition widths and the column against two partition heights and
a channel. ``flow/common/outline.py`` tries every core height on the row
pair grid (0.54 um), takes the width on the placement grid (0.216 um) that
gives at least the core area, derives the top's die on its own grid (width
on 0.432 um, height on 0.128 um so that the sensor's M6 pins stay on tracks)
with the partitions placed as ``flow/bpu/macros.tcl`` places them, and keeps
the shape whose die comes nearest 3:2. A partition die of 149.472 x 113.940 um,
1.296 um narrower and 1.080 um taller than the first one (150.768 x 112.860
um), gives 3:2 to 0.03%. The macro placer puts the
northern partitions 0.24 um lower than the script assumes (still on the M4
track grid), so the plain channels come out 11.016 um high instead of
11.256 um.

RTL freeze and die outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``31c9424``, the last change to ``rtl/``. The
first pass through clock trees, routing and sign-off of both levels called
for no RTL change, and line and branch coverage stand at 99.2% and 99.1%.
Any later RTL change needs a reason from a report, a review or a failing
test, and is listed with it in ``runs/``. The 900 MHz grade made two, each
named with its path and report in its commit and in
``runs/grade900_trial.rst`` and ``runs/grade900_runs.rst``: the history's
fold source selects on copies of ``port_valid``, and the update port
register's fields take a clock gate of their own, enabled by ``upd_valid``,
in place of the update gate. Both grades carry them. The outline stays
that of the freeze.

The outline follows from the frozen RTL at 54% starting utilization of the
partitions:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Area (um2)
   * - Partition core at 54%
     - 148.608 x 112.860
     - 16,772
   * - Partition die
     - 149.472 x 113.940
     - 17,031
   * - Top die, four partitions, a 60.48 um column and 11.016 um channels
     - 360.288 x 240.256 (ratio 1.4996)
     - 86,561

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
about one M4 track in seven along the 114 um edge.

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
at the top. The sensor's pins may drop at most 1%. The top's grid is drawn
for at most about 1.2% on each rail, which leaves the rest of the 1.5% for
the final layout.

The grid is set by the way sign-off's IR check sees a partition. It feeds
each rail at the bump feed points of ``signoff/bpu_bumps.toml``, uses the
kit's resistances (0.401 ohm a square on M7 to M9, 0.38 on M6, and 8.2, 8.2
and 6.3 ohm a cut on V6, V7 and V8), and draws a partition's whole current
at the middle of each of its M6 pin straps. Each partition takes about
16.2 mW, which is 23 mA a rail, or 1.1 mA at each of its 21 pin straps a
net, all on one north to south line through the partition's centre
(x = 75.168 and 285.120 um on the 360.288 x 240.256 um die). The top's grid
therefore has to carry 92 of the die's 114 mA to those two lines.

The old grid had 1.6 um M8 and M9 straps every 21.6 um a net, M7 straps
every 10.8 um with the nearest one about 3 um from a partition's centre
line, and bump columns 15 to 28 um from those lines. The table splits the
drop at the worst partition pin into the path's sections, each found by
making the sections above it ideal in turn (an analysis of the routed top-9
database with the kit's resistances, which gives sign-off's 2.28%, and of a
floorplan of the new die with the grid below, both in
``runs/bpu_top_power_grid.rst``).

=================================================  =============  =============
Section of the path (VDD, worst partition pin)     Old grid       New grid
=================================================  =============  =============
M9 from the bump feed points                       0.85%          0.31%
M8 and V8                                          0.61%          0.10%
V7                                                 0.03%          0.01%
M7                                                 0.25%          0.06%
V6 at the partition's pins                         0.12%          0.16%
M6 pin strap to the partition's centre line        0.43%          under 0.01%
Total                                              2.28%          0.64%
=================================================  =============  =============

The new grid takes the drop out in three places:

- The M8 and M9 mesh is denser, since no signal runs above M7. M8 straps are
  1.6 um wide every 5.4 um a net (1.35 ohm a square a rail, against 5.4
  before), and M9 straps 1.6 um wide every 10.8 um a net (2.7 ohm a square).
  The VDD and VSS M9 straps stand 2.7 um either side of each bump column.
- Each partition has M7 straps of its own, 0.544 um wide every 5.4 um a net,
  placed from the partition's bounding box so that a VSS and VDD pair
  straddles the pin centre line in every orientation (strap centres 0.32 um
  either side of it). They replace the die grid's M7 over the partitions.
  In the column the die grid's M7 straps stay at 0.544 um every 10.8 um,
  about 10% of the M7 tracks, and the column's M5 and M6 straps are
  unchanged. The die grid keeps 1 um clear of the sensor's west edge, so
  that no M6 strap ends just in front of the sensor's signal pins.
- The bump columns stand 21.6 um either side of the die's centre line, on
  the same 43.2 um pitch, so the columns nearest the partitions' centre
  lines are 3.0 um off them. The die holds 40 bumps, 5 rows of 8, and the
  sensor lies between a VSS and a VDD bump 21.6 um to its west and east.

The vias keep the arrays that passed the deck: V6 on a cut pitch of
0.34 x 0.08 um (6 cuts on a 0.544 um strap), V7 as pdngen draws it (147 cuts
at a 0.544 x 1.6 um crossing), and V8 on a 0.114 um pitch (196 cuts). V6 is
now the largest section below M8. A V6 pitch of 0.08 um both ways (21 to
28 cuts) took 0.07 to 0.09% off in the trials of the run record, but it
has not been through the deck.

Each change, reverted alone from the new grid, gives the worst partition
pin on VDD:

=================================================================  ==========
Grid                                                               VDD drop
=================================================================  ==========
New grid                                                           0.64%
M8 and M9 back to 1.6 um every 21.6 um a net                       1.45%
No M7 of the partitions' own (die grid's M7 over them)             1.14%
Partitions' M7 pairs every 10.8 um instead of 5.4 um               0.72%
Bump columns on the die's centre line, as before                   0.81%
Old grid and old bump rule on the new die                          2.05%
=================================================================  ==========

The estimate for the new die is 0.65% on VDD and 0.66% on VSS at the worst
partition pin, and 0.33% and 0.34% at the sensor's pins. With every
partition at 20% more power it is 0.78% and 0.79%. These figures come from
a floorplan on the rebuilt partition's view, the partition and macro powers
of top-9's sign-off, and the top's own 9.7 mW spread evenly over the
column's tap cells, which put the column's cells at 0.61% and 0.63%. The
tables above come from the same floorplan on a resized copy of top-9's
partition view, which has the same supply pins and gave 0.64% and 0.66%. The
same model on top-9's floorplan and grid gave 2.280% against sign-off's
2.278%. A detailed placement of the new top, with each cell at its power in
top-9's sign-off where the names match (77.6 of 79.9 mW), gave 0.64% and
0.66% at the partitions, 0.47% and 0.43% at the cells, and 0.32% and 0.33%
at the sensor. The routed top's sign-off (top-signoff-4) gives its drops in
``doc/integration.rst`` (Static IR drop). At the partitions' pins they came
out as estimated, and in the column and at the sensor higher.

900 MHz grade
-------------

One RTL, floorplan, set of pins and bump plan serve a second grade at
900 MHz at the slow corner, a drop-in for the 800 MHz grade. The RTL changes
that the grade needed (the history's fold source and the update port's
clock) apply to both grades, which are signed off on the same commit. ``make signoff GRADE=900``
builds the grade into ``build/grade900`` and signs it off with
``signoff/bpu_900.toml`` and ``signoff/bpu_part_900.toml``. Plain ``make
signoff`` stays the 800 MHz grade. The SDCs read the period from
``BPU_PERIOD_PS``, which make and the grade's configurations set, and take
every top port budget as a share of it.

.. list-table:: Targets of the 900 MHz grade
   :header-rows: 1

   * - Target
     - 900 MHz grade
     - 800 MHz grade
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1,111 ps
     - 1,250 ps
   * - Uncertainty, setup and hold
     - 38 ps and 10 ps
     - the same
   * - ``req_*`` in, ``pred_*`` and ``req_ready`` out
     - 40% (445 ps), 44.8% (498 ps)
     - 500 ps, 560 ps
   * - ``upd_*`` in, ``upd_ready`` out
     - 54.4% (605 ps)
     - 680 ps
   * - ``sensor_readout*`` out, every other functional port
     - 50% (556 ps; 5,000 ps for ports on ``sensor_clk``)
     - 625 ps (5,000 ps on ``sensor_clk``)
   * - Clock-path slew, every pin, every corner and mode
     - 75 ps (6.75% of the period)
     - 75 ps (6%)
   * - Static IR per rail, partition and top shares, sensor pins
     - 2%, 0.5% and 1.5%, 1%
     - the same
   * - SRAM power (estimates)
     - 1.35 mW (256x64), 2.8125 mW (64x256)
     - 1.2 mW, 2.5 mW
   * - SLVT share, idle-to-full standard-cell power
     - 25%, 15%
     - the same

Budgets are rounded up to whole ps, so that none falls under its share. The
die, the partition's outline, every pin, the channels, the routing layers,
the sensor's place and halo, the scan ports and their chains' order,
``sensor_clk`` at 10 ns and scan shift at 10 ns are those of the 800 MHz
grade; each grade stitches its own chains, so their lengths can differ by a
few flops. The partition's core is
held at the RTL freeze's 148.608 x 112.860 um whatever the synthesized area.

Stage budgets at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

Each stage has 1,111 ps less 38 ps of setup uncertainty, 1,073 ps, which is
139 ps less than at 800 MHz. Paths that start or end at a port lose 84 ps
for the north request and 64 to 77 ps for the rest, because the outside's share
shrinks with the period.

.. list-table::
   :header-rows: 1

   * - Path
     - 900 MHz
     - 800 MHz
   * - ``req_pc`` port to the index registers
     - 628 ps after the port's 445 ps
     - 712 ps
   * - ``upd_valid`` to the ``req_ready`` register
     - 468 ps after the port's 605 ps
     - 532 ps
   * - ``pred_*`` registers to the port
     - 575 ps
     - 652 ps
   * - top index registers to partition pins (top's share)
     - 300 ps
     - 300 ps
   * - partition pins to SRAM address (partition's share)
     - 773 ps
     - 912 ps
   * - partition result registers to ``result_*`` (partition's share)
     - 412 ps
     - 412 ps
   * - ``result_*`` to the merge registers (top's share)
     - 623 ps
     - 762 ps

The partition keeps its own share of each output (450 ps for ``result_*``
and 600 ps for ``update_credit``), so its output budgets are the period less
those (661 and 511 ps). Its inputs stay at 300 ps, the top's wire and
clock-to-output. The 150 ps of wire and the 550 ps that the 800 MHz plan set
for the merge sum exceed the top's 623 ps, but the routed merge paths of
release 1.1 already met it with room: timed at 1,111 ps, no path from a
partition pin fails (``runs/grade900_trial.rst``).

Clock-path slew at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit stays 75 ps at every pin of both trees, at every corner and in
both modes: 6.75% of the period, within the 10% that the grade's targets
allow. Sign-off also holds register clock pins to 60 ps at the typical
corner, about 65 ps at SS for a wire-bound net (1.09 times the typical
figure in this kit). The SDC's limit binds at the inner pins: release 1.1
stood at 73.1 ps at SS on ``clkbuf_update_429/A``, 1.9 ps under it, because
the long inner nets were routed on M4 and M5 at the default width. Each
grade places and builds its own trees with the same scripts and targets
(45 ps at the top, 55 ps in the partition), and ``make check-layout`` reads
every pin of them at each grade.

Port skew
~~~~~~~~~

Sign-off holds the registers on port paths within 5% of the period of their
mean arrival: 62.5 ps at 800 MHz and 55.6 ps at 900 MHz. Release 1.1 had
29.3 ps at the top. Delaying a gated tree for its enable moves the port
registers below its gate too, so the update port register now has a gate
of its own, enabled by ``upd_valid`` alone, and the update gate's enable
reads registers only.

What each failing class needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial placed both levels at 1,111 ps and timed the routed layouts of
release 1.1 at 1,111 ps with sign-off's parasitics (``runs/grade900_trial.rst``).
With ideal clocks nothing failed but chain 19's scan input, which counted
from ``clk`` and now counts from ``sensor_clk``. With the routed trees:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, endpoints
     - Need
   * - Top register paths with a late launch clock
     - -128.6 ps, 246
     - The fold source's select, decoded from ``rewind_pending`` and
       ``port_valid``, reached 512 history bits through 329 ps of buffers.
       It is now one of 16 copies of ``port_valid`` (32 loads each, about
       60 ps), choosing between the port's history and the rewound history,
       and ``rewind_pending`` leaves the path. That gives back about 270 ps:
       the 1,104 ps data path becomes about 830 ps, and with the launch
       clock's 96 ps lead over the update tree the path should meet with
       about 140 ps to spare.
   * - Request and update ports
     - -69.3 ps, 315
     - Sizing: the worst ``req_pc`` path ran two BUFx2 and two RVT XNOR2 at
       up to 187 ps of slew, left so by repair at 800 MHz. Placed at
       1,111 ps, repair met every port path.
   * - Clock gate enables
     - -49.2 ps, 2
     - The prediction gate's enable comes from ``req_valid``; the tree
       balance delays a gated tree's gate for its enable, and after the tree
       it read -7.4 ps before repair at 1,111 ps. The update gate's enable
       read -305 ps before repair and -123.5 ps after it, once the
       acceptance also loaded the history's select copies. The gate's clock
       comes a whole subtree (up to 375 ps) ahead of its leaves, so the port
       register takes a gate of its own, enabled by ``upd_valid`` alone with
       the port's buffer at its pin, and the update gate's enable reads
       registers only.
   * - Partition SRAM reads and partition pins
     - none
     - The partition meets at +68.0 ps routed.
   * - Clock insertion
     - (in the classes above)
     - At 430 to 525 ps of insertion at SS, 5% derate on the launch and
       capture branches below the root costs about 40 ps on a path between
       two leaves. Halving the regs tree's six delay buffers (150 ps) would
       give back about 8 ps: it is left for later, as the partitions' own
       229 to 284 ps set the top's balance target.

Static IR scales with the dynamic power: at 900/800 of the release's
figures the top would drop about 0.76% of its 1.5%, the partition 0.42% of
its 0.5%, and the sensor's pins 0.44% of 1%. These are estimates until the
grade's run.
