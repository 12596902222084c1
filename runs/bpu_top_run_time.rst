The clean run of f1a3c51, one ECO round on its layout, and the run's length
==========================================================================

What was run
------------

run-f1a3c51
  ``make signoff`` from a clean clone of ``f1a3c51``, started at 12:15 UTC
  at ``THREADS=4`` and ``ROUTE_THREADS=8``, stopped at 15:17 in the top's
  fill step, after its detailed route.

dev9-route, eco1-seg60, eco2-seg60
  The same top, from grt-seg60's global route (``runs/bpu_top_clock_ndr.rst``),
  routed in detail, finished and put through the ECO's rounds in a
  development clone, about an hour ahead of run-f1a3c51, at 6 threads.
  ``signoff run`` read eco1-seg60's layout in full (sign-off output
  ``dev9_signoff_eco``).

grt-leafspan, grt-leafspan-3w, route-leafspan-3w
  The clock trees with leaves split by span (below), built and routed
  globally on run-f1a3c51's placement at 4 threads, with the wide rule at
  twice (grt-leafspan) and three times (grt-leafspan-3w, main) the minimum
  width; then grt-leafspan-3w routed in detail at 14 threads.

The clean run repeats the development runs exactly
--------------------------------------------------

run-f1a3c51's partition gave SIGNOFF PASS with 28 checks and release 1.0's
figures (setup +163.77 ps, hold +6.16 ps, 16.202 mW). Its top came out of
the clock tree and global route with setup -0.0 ps, hold +14.4 ps at FF and
+15.5 ps at SS, as grt-seg60 did. Byte for byte (md5 of the databases):

.. list-table:: Stage databases at different thread counts
   :header-rows: 1

   * - database
     - runs compared
     - threads
     - result
   * - top ``4_cts.odb``, ``5_1_grt.odb``
     - grt-seg60, run-f1a3c51
     - 3, 8
     - identical
   * - top ``5_2_route.odb``
     - dev9-route, run-f1a3c51
     - 6, 8
     - identical
   * - partition ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb``
     - a rerun of ``make part-final`` from run-f1a3c51's placement, run-f1a3c51
     - 7, 8
     - identical (the GDS files differ only in bytes that the databases do not hold; not traced further)

The top's detailed route needed 8 iterations: 13,375, 2,178, 1,922, 86, 10,
2, 2 and 0 violations (the two left after iteration 4 were M3 spacing, cleared
in iteration 7). At 8 threads it took 1 h 28 min of wall time and 11 h of CPU
time.

The run does not fit in a working session
-----------------------------------------

Wall times of run-f1a3c51 and of dev9 (the same work):

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - partition placement
     - 521 s
   * - partition clock tree, routing, GDS (8 threads)
     - 2,089 s
   * - top placement (4 threads)
     - 937 s
   * - top clock tree and global route
     - about 28 min
   * - top detailed route (8 threads)
     - 1 h 28 min
   * - ECO round: timing repair
     - about 6 min
   * - ECO round: detailed route (6 threads, dev9)
     - 1 h 06 min, 5 h 54 min of CPU time
   * - ``signoff run`` of the top
     - about 30 min (release 1.0)

The ECO's detailed route starts from the routed layout, but its first
iteration takes up every net again (1,919 violations after it in eco1-seg60,
from a clean layout), so each round costs about as much as the top's first
detailed route. With two rounds at 8 threads the run would have ended near
20:00, past the session, and it was stopped.

Changes for the length of the run:

- ``ROUTE_THREADS`` is 14. The clock tree, routing and ECO stages run alone
  in ``make signoff``, and the table above shows that their databases do not
  depend on the thread count.
- The second ECO round repairs only a layout that misses the ECO's targets
  (setup and hold margins of 10 ps and no pin over a slew or capacitance
  limit, read with sign-off's parasitics); otherwise it copies the first
  round's layout, final report and GDS. In eco2-seg60 the round was needed
  (three slew misses, below).
- The checks that read sign-off's outputs (flat timing, layout targets, idle
  power) run side by side with the hand-off views.

One ECO round on the routed top (eco1-seg60)
--------------------------------------------

Before repair, with sign-off's parasitics of the routed top: setup -36.3 ps
(``u_dispatch.part_update_weight_index[221]``, 72 endpoints), hold -0.4 ps,
35 pins over the 320 ps slew limit (worst ``hold9830/Y``, 357.1 ps). The
round split 15 long nets, resized 12 cells and put in 15 buffers against
slew, resized 49 cells against setup (41 of them to another threshold) and
put in 15 hold buffers; its own figures after repair were setup +11.0 ps and
hold +11.3 ps. It kept the wires of 39 cells swapped in place and unrouted
69 nets. Its detailed route ended clean.

``signoff run`` of eco1-seg60 (``dev9_signoff_eco``): slack passes at every
corner and mode; routing, lvs, equivalence, IR and the rest pass; two checks
fail:

- electrical: 3 pins over 320 ps at SS (the scan input of
  ``u_history.lookup_weight_index[151]``, 383.7 ps, behind a hold buffer of
  the round; ``_36308_/A``, 339.4 ps; ``_35230_/A``, 321.2 ps);
- clocks: clock-pin slew at TT 66.85 ps against 60 at
  ``u_history.history[140]/CLK``, 3 of 3,725 pins over;
- drc: 8 markers of rule M6.W.3 (an M6 wire may not be as wide as an even
  multiple of the minimum width, 64 nm) in the 185 windows of the die's 925
  that the deck ran on, at the ends of the clock nets' double-width wires
  (``flow/bpu/post_cts.tcl``). The rule is in the kit's deck for M4 to M7.
  The route's own checks passed: the router knows no such rule.

Its figures: setup +10.3 ps and hold +9.7 ps (the worst over corners and
modes). The checks levels and record failed as well, because that run had
no partition run of its own beside it (``signoff help levels``): the top's
power then leaves out the partitions' (16.824 mW against the recorded 81.817).

The second round (eco2-seg60) read setup +10.3 ps, hold +11.1 ps and the same
three slew pins. Its split of the scan input's net (``net11352``, loads
172.9 um from the driver) did nothing: the script looked the loads up by
their database names, whose brackets are already escaped, escaped them again
and found no pin (STA-0363, RSZ-3015), yet reported the net split. The
script now takes the load pins from the timing net itself and stops if their
count differs from the database's. Run again on eco1-seg60's layout with
that change (a probe variant, not routed), the split went through with no
warning.

The slow register clock pins
----------------------------

A probe timed every register clock pin of eco1-seg60 at SS with sign-off's
parasitics. The worst leaf was ``clknet_regs_leaf_128`` at 72.6 ps; the next
were 44.2, 43.6 and 42.2 ps. Its driver, a BUFx12f at (182.2, 104.6), drives
10 registers in two groups: four at y = 125 um spread over 34 um, six at
y = 90 um. The routed net runs down 14 um on M3 to the southern group and,
for the northern one, 30 um up M3 to y = 134 um, 21 um west on M4 and back
down, about 130 um mostly on M2 and M3.

The tree builder bisects loads by count until a leaf has at most 16, and
does not look at a leaf's extent. Over the placed top (run-f1a3c51's
``4_cts.odb``), the leaves whose loads span more than 45 um (width plus
height) were exactly the register leaves with the five slowest clock pins:

.. list-table::
   :header-rows: 1

   * - leaf
     - loads
     - span (um)
     - worst clock-pin slew, SS, eco1-seg60 (ps)
   * - ``clknet_update_leaf_336``
     - 8
     - 73.0
     - 42.2
   * - ``clknet_regs_leaf_128``
     - 10
     - 69.9
     - 72.6
   * - ``clknet_update_leaf_423``
     - 9
     - 68.2
     - 44.2
   * - ``clknet_predict_leaf_598``
     - 9
     - 66.1
     - 43.6
   * - ``clknet_update_leaf_362``
     - 8
     - 50.3
     - 36.4

Every other register leaf spans at most 38 um. The builder now splits a
register leaf of more than 45 um at the widest gap between its loads along
its longer side, and hangs both parts on the node above, so that the
registers keep the same depth. Halves by count, tried first, cut the two
groups of leaf 128 apart and left single-register leaves.

The wide rule's width
---------------------

The long inner clock nets now take three times the minimum width on M6 and
M7, with double spacing. An odd multiple is legal under M6.W.3 and M7.W.3,
and the wire uses the same tracks as a double-width one with double spacing
(two tracks of 64 nm each side). The global route's parasitic estimate does
not see a net's rule width, so the worst clock net's estimate (64.1 ps at SS
on ``clknet_predict_657``, an inner net) was the same with either width.

At global route
---------------

.. list-table:: Global route, run-f1a3c51's placement (flow report and the gate probe)
   :header-rows: 1

   * - 
     - grt-seg60 (= run-f1a3c51)
     - grt-leafspan
     - grt-leafspan-3w
   * - setup, SS
     - -0.0 ps
     - -1.7 ps
     - -1.0 ps
   * - hold, FF / SS
     - +14.4 / +15.5 ps
     - +15.3 / +20.1 ps
     - +15.1 / +20.0 ps
   * - overflow
     - 0
     - 0
     - 0
   * - worst register leaf's clock-pin slew, SS, estimate
     - 65.1 ps (``clknet_regs_leaf_128``)
     - 33.2 ps (``clknet_regs_leaf_129``)
     - not read
   * - update / prediction gate enable slack (probe)
     - +12.8 / +30.9 ps
     - not read
     - +14.8 / +12.6 ps

The five leaves were split (the update tree's leaf of 73 um in three, the
rest in two), which made 129, 132 and 129 leaves in the register, update and
prediction trees where there were 128 each, and 2, 26 and 1 more delay
buffers in their leaf balancing; the trees' mean arrivals moved by at most
4.6 ps (update tree, later). The prediction enable's margin fell by
18 ps at global route and stays positive; its cause was not traced.

route-leafspan-3w
~~~~~~~~~~~~~~~~~

grt-leafspan-3w routed in detail at 14 threads, beside a local CI run for
its first 30 minutes: 13,153, 2,373, 1,988, 100, 2, 2 and 0 violations after
iterations 0 to 6, in 50 min of wall time and 10.5 h of CPU time (the first
iteration 15 min, against 29 min at 6 threads in dev9-route). Four RECTONLY
violations on M6 after the first iteration were gone after the second. The
two left after iteration 4 were M3 spacing, as in dev9-route.

The triple width in sign-off's drc and the second ECO round with the
mended split were first shown in release 1.1, which routed this placement to
the same counts: sign-off's drc passes, and no data pin is over the slew
limit after the second round (``runs/release_1_1.rst``).

The routed clock nets' layers and slew (probe on route-leafspan-3w)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe (not committed) extracted route-leafspan-3w's ``5_route.odb`` with
OpenRCX and the flow's ASAP7 extraction rules, wrote the SPEF and read it
back into OpenSTA with the constraints (extraction alone does not annotate
the timer), and read the slew at every register clock pin and every clock
buffer input at TT and SS. It is an indication only: sign-off extracts the
layout itself, and the probe's extraction was not compared with sign-off's.
Release 1.1 later read the same figures on its final layout of the same
placement: sign-off 29.7 ps at TT at the same register pin, and the
project's layout check 73.1 ps at SS at the same buffer input.

.. list-table:: Clock slew on route-leafspan-3w, OpenRCX, probe
   :header-rows: 1

   * - pins
     - worst, TT
     - worst, SS
   * - register clock pins
     - 29.7 ps (``u_dispatch.upd_ready_q``)
     - 37.3 ps
   * - clock buffer inputs
     - 67.6 ps (``clkbuf_update_429/A``)
     - 73.1 ps (same pin, net ``clknet_update_439``)

The leaf split thus takes the register clock-pin slew from sign-off's
66.85 ps at TT (eco1-seg60) to about 30 ps, by this extraction. The clock
buffer inputs stay close to the 75 ps clock-path limit at SS: 73.1 ps at
``clkbuf_update_429/A``, 65.4 ps at ``clkbuf_predict_496/A`` and 65.0 ps at
``clkbuf_regs_220/A``.

The cause is the layer the long inner nets are routed on. The wide rule
is given on M6 and M7 only, but the global route put these nets on M4 and
M5 at the default width: ``clknet_update_439`` has 53 um of M4 and 30 um of
M5, ``clknet_regs_219`` 31 um of M4 and 54 um of M5, ``clknet_predict_657``
44 um of M4 and 68 um of M5 (read from the routed database's wires). On
those layers the extraction gives about 33 ohm per um, so
``clknet_regs_219`` carries 1.79 kohm and 16 fF; the wide rule on M6 and M7
is mostly unused. The tree builder's estimate (half-perimeter length with
the clock layers' RC) also reads about half the routed length of these
nets, so it places their repeaters too far apart.

Two attempts to hold these nets to M6 and M7 failed at global route. A hook
before global route that marked every other clock net as a signal net and
limited clock nets to M6 and M7 moved all 1,157 clock nets there (the
global router finds clock nets through the timer, not the net's signal
type), with overflow; it was stopped. An incremental global route of the
three nets on the routed global route's database, after their layers were
set, rerouted nothing. Left to try: editing the nets' route guides, a
second global route pass over only these nets, the router's
resistance-aware mode, or repeaters placed by a routed-length estimate
(care is needed there: a repeater limit of 50 ps in ea7551d put a repeater
beside the update gate's driver and broke its enable).
