Gate copies and a two-round ECO on the top (top-eco-4, top-11, top-12, rel-eco-2)
=================================================================================

top-signoff-4 left two kinds of setup miss at the slow corner: ``upd_valid``
to the update gate's enable (-16.0 ps) and ``req_valid`` to the speculative
history (-19.6 ps), with 6 data pins over the slew limit. These runs went
stage by stage on top-10's placement and partition part-5, at 4 threads
beside the release run, with the working tree's scripts of the time.

Why the ECO missed
------------------

The ECO's session read the written ``6_final.sdc`` before sign-off's
parasitics, so ``at_mean_arrival`` had fixed each port budget to a register
chosen on the flow's own estimate. Read from the same database with
sign-off's SS parasitics, the path from ``req_valid`` to ``history[277]``
was timed from a reference clock arrival of 468.1 ps against sign-off's
476.3 ps, which made it 8.2 ps better in the ECO (-11.4 ps) than in
sign-off (-19.6 ps). The ECO now reads the flow's SDC after the parasitics.

The path's last stages were built by the ECO itself: a ``BUFx16f`` wire
buffer (``wire11441``) that ``repair_design`` inserted for slew drives 48
loads over 51 fF, and the ``AOI21x1`` behind it took 118 ps once routed.
The ECO had no parasitics for that net (EST-0027).

The 6 slew pins sit on long routed nets whose Steiner length looks short
to ``repair_design``. The worst, ``net6622``, is a ``BUFx10`` at (159.5,
161.5) driving two ``XNOR2x2`` 110 um south, 352 ps at SS. ``repair_design``
left all of them in both rounds below.

Two rounds on top-10 (top-eco-4)
--------------------------------

``make top-eco`` now runs the ECO twice, each round on sign-off's
extraction (``signoff run --only parasitics``) of the layout before it, and
a round swaps a failing clock gate to the next faster threshold.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS before, in its own session
     - Changes
     - Setup after, own estimate
   * - 1 (``eco``)
     - -37.0 ps
     - update gate RVT to LVT; 16 slew buffers, 39 cells resized (31 by
       threshold), 11 hold buffers; 134 nets rerouted
     - -13.9 ps, the update gate's enable
   * - 2 (``eco2``)
     - -16.2 ps
     - update gate LVT to SLVT; 8 cells resized, 1 hold buffer; 32 nets
       rerouted
     - -3.6 ps, the update gate's enable

Sign-off on ``eco2``, checks parasitics, slack, clocks and electrical only
(``--out build/signoff/bpu_eco2_dev``, not recorded): setup -6.7 ps at SS,
one endpoint, the update gate's enable (the history paths met); hold
+12.0 ps at FF; port skew 42.1 ps; clock slew 52.8 ps; the same 5 slew pins
at SS (worst 351.9 ps at ``_40864_/B``).

The ECO now also splits each net that has a pin over the slew limit, with a
``BUFx6f`` halfway between its driver and the centre of its loads, where the
loads are 20 um or more away. Tried on ``eco2`` without routing, it split
``net6622`` (loads 132.4 um away) and the net of ``place5898/A`` and
``_30511_/B`` (40.8 um), and left the 36.7 um net of ``place5680/Y``
before the bound was lowered from 40 to 20 um. On top-11's routed layout,
before its ECO, it split 20 of 21 nets. A routed and signed-off result of
the split is not yet in this record.

Copies of the port-fed gates (top-11, top-12)
---------------------------------------------

The update gate's enable comes from ``upd_valid`` through logic, and the
tree below the gate for 1,126 registers is four levels deep, so the gate's
clock came about 250 ps before its registers'. A version of
``flow/bpu/cts.tcl`` copied each gate whose enable an input port reaches
through logic (the update and prediction gates) four times, one copy at the
centre of each quarter of its registers, each copy's tree a level shallower
and balanced by delay in front of the copy. The copies were LVT ``ICGx3``
cells, as the single gates are since commit ``617404c``, so the fair
comparison is the release run (``runs/release_1_0.rst``), whose single
gates are LVT, and not top-10, whose gates were RVT.

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS after the flow's repair
     - top-10 (one RVT gate each)
     - release 1.0 (one LVT gate each)
     - top-11 (four copies each, on the root)
     - top-12 (four copies each, own tree)
   * - Clock tree
     - -31.9 ps
     - +1.6 ps
     - +0.1 ps
     - +2.3 ps
   * - Global routing
     - -37.0 ps
     - +0.0 ps
     - +3.4 ps
     - +0.6 ps
   * - Hold buffers at the tree
     - 3,833
     - 3,841
     - 4,109
     - 4,066

The LVT gate had already closed the enable path, and the copies gained
0.6 ps at global routing (top-12 against the release run), so they were
left out of the flow. They also brought faults of their own. top-11 hung
each copy on the root by its own segment, so the root's ``BUFx16f`` drove
11 loads and 43 fF, and the far end of its net saw 95.7 ps of slew in the
flow's final report, over the SDC's 75 ps clock-path limit. top-12 reached
the copies over a tree of their own, and its route report gave a worst clock
load slew of 79.4 ps on ``clknet_regs_leaf_128``, whose ten registers lie
35 um apart north and south of the sensor; top-10's global route, with the
same leaf and registers, gave 60.5 ps at worst (on an update leaf).

top-11 was routed (0 markers after 8 passes, 117 minutes at 4 threads beside
other runs; final report -25.8 ps, a register path whose launch clock
passes the overloaded root net). Sign-off's equiv, rtl, structure and
crossings checks pass on its routed netlist (``--out
build/signoff/bpu_clone_logic``), so gate copies keep each register's clock
and enable as the synthesized netlist has them. top-12 ran through the clock
tree and global routing only (no overflow).

The new round on the release database (rel-eco-2)
-------------------------------------------------

The release run (``runs/release_1_0.rst``) built its ECO with the one-round
script of ``30461a7``. One round of the current script (constraints after
the parasitics, threshold swap of a failing gate, slew split) was then run
on the release's ``eco`` database with the release's sign-off parasitics, as
flow variant ``rel_eco2`` at 8 threads. In its own session it started at
+8.4 ps (sign-off: +7.8 ps), split 3 nets (131.3, 36.8 and 33.1 um from
driver to loads) and changed 6 cells; 7 nets were routed again.

Sign-off on ``rel_eco2``, checks parasitics, slack, clocks, electrical,
placement and routing only (``--out build/signoff/bpu_rel_eco2``, not
recorded): setup +7.5 ps, hold +9.5 ps, slack, clocks, placement and routing
pass, and no data pin is over the slew limit at any corner (electrical
fails only on the pending row that then matched nothing). parasitics failed:
two split nets had been named like two split buffers (``eco_split11421``
and ``eco_split11422`` each named a net and an instance), and the SPEF's
name map then gave those nets no parasitics. The ECO now names the nets
``eco_split_net``. drc, lvs and the project's checks were not run on it.
