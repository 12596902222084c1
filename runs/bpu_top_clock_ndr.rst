Top: the update gate's enable, wide inner clock nets, and the ECO's router restart
==================================================================================

This record covers two ``make signoff`` runs from a clean clone, of commits
``ea7551d`` and ``7af3c35``, the cause of the update gate's setup miss that
the first carried, the wide clock rule that the second could not route in
detail, the trials made on their placed databases, and two faults in the
timing ECO that the first run found. Figures are from the runs named in each
section; ``runs/runs.csv`` has one row for each.

The clean run of ea7551d (run-ea7551d)
--------------------------------------

``make signoff`` of ``ea7551d`` (the two-round ECO and the 45/50 ps clock
targets of ``ff99723``) ran from a clean clone with ``THREADS=4`` and
``ROUTE_THREADS=8``, from 2026-12-26T00:19:58Z to 03:06:41Z, and failed.

.. list-table:: Steps (``scripts/ci.py``)
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - partition placement
     - passed
     - 528
   * - partition clock tree, routing and GDS
     - passed
     - 1,821
   * - partition views from the routed layout
     - passed
     - 71
   * - ``signoff run`` bpu_part (beside the top's steps)
     - SIGNOFF PASS, 28 checks, the same figures as release 1.0
     - about 455 by its own log; the step printed 7,583, the time until it
       was collected (since fixed in ``scripts/ci.py``)
   * - top placement
     - passed
     - 981
   * - top clock tree, routing and GDS
     - passed
     - 5,185
   * - top timing ECO, two rounds
     - failed: round 1's detailed route stopped with ``[ERROR DRT-1231] Pin
       u_update_port.port_history\[480\]$_DFF_P_/SE does not have access
       point``
     - 1,140
   * - ``signoff run`` bpu, flat timing, scan shift (top), layout targets,
       idle power, hand-off
     - failed: no ``eco2`` database
     - 0 to 200
   * - unknown outputs after reset
     - passed
     -

The top's global route gave setup -32.7 ps at SS (one endpoint), hold
+14.0 ps FF and +28.2 ps SS, no overflow, and a worst clock load slew of
64.1 ps (``clknet_update_leaf_425``).

The update gate's enable
------------------------

The one endpoint was the update clock gate's enable
(``u_update_clock_gate.u_cell/ENA``), fed from ``upd_valid`` through five
cells. A run at 6 routing threads from release 1.0's placement, which
run-ea7551d reproduced to the figure at global route (run dev-45-50), routed
it; it was read with sign-off's parasitics (``signoff run --only
parasitics``), beside release 1.0's routed database read the same way:

.. list-table:: ``upd_valid`` to the update gate's enable, SS, sign-off's extraction
   :header-rows: 1

   * - 
     - release 1.0 (55/65 ps)
     - dev-45-50 (45/50 ps)
   * - delay buffers in front of the gate
     - 3
     - 2
   * - gate clock pin, capture edge
     - 1,448.4 ps
     - 1,424.3 ps
   * - enable arrival
     - 1,354.8 ps
     - 1,370.3 ps
   * - slack
     - +7.6 ps
     - -30.7 ps

Cause: with a repeater limit of 50 ps, ``repeat_slow_clock_nets`` put a
repeater on ``clknet_update_437`` (50.2 ps estimated), which legalization
placed 0.9 um from its driver, so it added a stage of delay and no drive.
The leaves below it became the update tree's latest; the leaf balancing then padded the other leaves up to them (269
delay buffers up to 415.9 ps, against 191 up to 398.8 ps in release 1.0),
the tree below the gate grew by 21 ps, and the tree balancing put one delay
buffer fewer in front of the gate. The gate's clock came 24 ps earlier, and
the enable, timed against it, lost as much. The ECO's first round on that
database swapped the gate to SLVT and read -19.1 ps in its own timing
before routing (repair_timing could not repair the rest, RSZ-0062); that
round was stopped before its detailed route. On run-ea7551d's own routed
database the same round gave -30.3 ps in sign-off (eco1-ea7551d, below).

The 45/50 ps targets did what they were for on the clock path: the routed
clock-path slew at ``clkbuf_update_439/A`` was 64.2 ps at SS (81.0 ps in
release 1.0), and the worst clock pin 67.8 ps.

Trials at global route, same placement
--------------------------------------

.. list-table:: Global route, SS unless named
   :header-rows: 1

   * - Run
     - Change against ea7551d
     - Setup
     - Hold FF / SS
     - Update gate enable
     - ``clkbuf_update_439/A`` slew
     - Worst clock load slew
   * - run-ea7551d
     - none
     - -32.7 ps
     - +14.0 / +28.2 ps
     - -32.7 ps
     - 55.8 ps
     - 64.1 ps
   * - grt-rep60
     - repeater limit 60 ps
     - -12.4 ps
     - +18.4 / +33.7 ps
     - -12.4 ps
     - 81.4 ps
     - 81.4 ps
   * - grt-gate-latest
     - repeater limit 60 ps; a gated tree's delay in front of its gate
       until its mean reaches the latest tree's
     - stopped at the tree stage: the enable before timing repair was
       -129.0 ps against -126.4 ps, since the later gated trees also move
       the port budgets' reference (the mean of all registers, +15.3 ps)
     -
     -
     -
     -
   * - grt-ndr
     - repeater limit 60 ps; the 846 inner nets of the trees (those that
       reach only clock buffers and gates) at double width and spacing
     - -0.0 ps
     - +20.0 / +22.6 ps
     - +4.4 ps
     - 40.1 ps
     - 65.7 ps (``clknet_regs_leaf_128``, a leaf net)

The three global routes had no overflow. run-ea7551d's columns were read on dev-45-50's
global route, which is the same to the figure up to there (6 and 8
threads). grt-rep60 shows that the top node's slew is the
wire's, not the driver's: the same BUFx16f drove the same four loads at
55.8 ps in one global route and 81.4 ps in the other. At double width the
wire's resistance halves, and the node came out at 40.1 ps. The global
route's wire length was 460,476 um on grt-ndr against 459,486 um on
run-ea7551d and 453,841 um on grt-rep60.

grt-ndr was then routed in detail at 6 threads beside other runs. Its first
pass took 70 minutes and left 22,987 violations, against 1,959 on the same
placement without the rule: eolKeepOut (4,307 on M2), Recheck, Short (1,308
on M2), Rect Only and Metal Spacing, mostly at the pins of the 846 nets on
M2 to M5. Of those nets 725 span less than 10 um (the delay chains of the
balancing), and only 58 more than 30 um. The second pass had not ended
about 50 minutes later, when the run was stopped.

The rule is therefore given only to the inner nets that span more than
30 um, and only on M4 to M7, the layers that the flow gives clock nets, so
that pins keep the default width (run grt-ndr-long, 55 nets). Its global
route: setup -5.5 ps at SS (one endpoint), hold +14.1 ps FF and +26.5 ps SS,
the update gate's enable +0.7 ps, ``clkbuf_update_439/A`` 38.9 ps, worst
clock load slew 56.5 ps (``clknet_regs_leaf_128``, a leaf net), no overflow,
458,125 um of wire. This is the rule in ``flow/bpu/post_cts.tcl`` now. It
has not been routed in detail. In release 1.0 the update gate's enable went
from +0.04 ps at global route to +7.6 ps in sign-off's extraction; whether it
does so again here is for the next run to show.

The ECO's detailed route restart
--------------------------------

The DRT-1231 stop (a pin without an access point, on a scan enable net that
the repair had not touched) is a known behaviour of an ECO's detailed route
on a routed block. The first fix caught it in ``eco_timing.tcl``, read the
pins that the router names from its own log (``utl::teeStringBegin``),
removed their nets' wires and routed again in the same session. Its first
version looked the instance up with the brackets unescaped and stopped (the
database keeps ``\[480\]``); the lookup tries the name as printed now. Retried in the same session, the route went past the pin but ended after 15
iterations with 1,389 violations, 674 of them shorts, some against the supply
rails far from any change: the session that had stopped was not fit to route
again. The ECO is now two sessions: ``eco_timing.tcl`` repairs and routes
globally and writes ``6_1_eco_grt.odb``; ``eco_route.tcl`` routes it in
detail. When the router stops with DRT-1231, ``eco_route.tcl`` lists the
pins, and the Makefile starts it again (three times at most), removing those
pins' nets' wires first.

On run-ea7551d's base database (round 1, variant ``eco``, 8 threads) the
first routing session stopped on the same pin, and the second routed clean:
2,454, 108, 72 and 0 violations, 31 minutes. ``signoff run --only
parasitics,slack,electrical,clocks,routing,placement`` on it (run
eco1-ea7551d):

* electrical, routing, placement and parasitics pass: no pin over the slew
  limit after one round (4 in release 1.0, 33 before the round);
* slack fails on one endpoint only, the update gate's enable, -30.3 ps at SS
  in func. The ECO had swapped the gate to SLVT and read -19.1 ps in its
  own timing (33 slew pins and -33.3 ps before the round, as on
  dev-45-50); sign-off reads the swapped gate 11 ps worse, which is not
  explained here;
* hold +16.7 ps at SS and +12.6 ps at FF in both modes (+4.1 and +9.5 ps
  in release 1.0); setup at TT +103.0 ps and at FF +176.4 ps.
* clocks passes (16 of 16 items).

The second round (``eco2``) was not run on this database.

The same round also looked up each slew pin by a name with brackets, which
``get_pins`` read as a pattern (``bimodal_write_data[12]$_DFFE_PP_/SI`` was
not found, STA-0363). The names are escaped now.

The clean run of 7af3c35, stopped in the top's detailed route (run-7af3c35)
--------------------------------------------------------------------------

``make signoff`` of ``7af3c35`` (the wide rule on 55 inner nets on M4 to
M7, the ECO's routing session) started from a clean clone at
2026-12-26T06:10:23Z with ``THREADS=4`` and ``ROUTE_THREADS=8``.

.. list-table:: Steps (``scripts/ci.py``)
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - partition placement
     - passed
     - 650
   * - partition clock tree, routing and GDS
     - passed
     - 2,212
   * - partition views from the routed layout
     - passed
     - 75
   * - ``signoff run`` bpu_part (beside the top's steps)
     - SIGNOFF PASS, 28 checks; setup +163.8 ps, hold +6.2 ps, the figures
       of release 1.0
     -
   * - top placement
     - passed
     - 1,256
   * - top clock tree, routing and GDS
     - stopped by hand at 09:31Z in detailed routing, after its fourth
       iteration
     - 7,889

The steps took longer than in run-ea7551d because a development route
(dev6, below) ran beside them. The top's global route gave the figures of
grt-ndr-long to the digit (setup -5.5 ps, hold +14.1 ps FF and +26.5 ps SS,
update gate enable +0.7 ps), and its detailed route gave the violation
counts of dev6 after each iteration (15,242, 3,061, 2,547, 373 and 214),
so it was stopped: it would have ended as dev6 did.

The wide rule in detailed routing (dev6)
----------------------------------------

dev6 routed grt-ndr-long's database (the same tree and rule, 6 threads)
in detail, ahead of run-7af3c35. The router's counts did not fall to zero:

.. list-table:: Violations after each iteration, against run-ea7551d's route without the rule
   :header-rows: 1

   * - Iteration
     - dev6
     - of them rectangle-only (M4 / M5 / M6)
     - run-ea7551d
   * - 0
     - 15,242
     - 333 / 146 / 3
     - 12,872
   * - 1
     - 3,061
     - 256 / 98 / 3
     - 2,442
   * - 2
     - 2,547
     - 201 / 130 / 3
     - 1,959
   * - 3
     - 373
     - 164 / 81 / 0
     - 67
   * - 5
     - 175
     - 108 / 60 / 0
     - 6
   * - 10
     - 111
     - 66 / 42 / 0
     - 0 (at iteration 9)

From the fourth iteration on, all that was left were RECTONLY violations
(the technology LEF's rule that each shape on M2 to M7 be a rectangle) on
M4 and M5, and three or four metal spacing violations on M4. It fell by
about 5% an iteration, so the 15 iterations allowed would have left about
90. The three on M6 were gone after the second iteration. dev6 was stopped
after its tenth iteration, before it wrote its marker report, so where the
markers stood was not read.

Fix: the rule on M6 and M7 only (``flow/bpu/post_cts.tcl``). A rule of
double width on M6 and M7 with double spacing alone on M4 and M5 (which
makes no odd shape) was tried beside it at global route (grt-ndr-space).

Trials at global route on run-7af3c35's placement
-------------------------------------------------

All four start from the same placed top as grt-ndr-long (dev6's database
up to placement, which gave grt-ndr-long's figures). The enables below come
from a probe that reads the constraints before the global route's
parasitics, so their port budgets count from another reference register
than the flow's report (-3.9 ps against +4.3 ps for the update enable of
grt-ndr-upper); they compare the runs with each other, not with a limit.

.. list-table:: Global route, SS unless named
   :header-rows: 1

   * - Run
     - Change against 7af3c35
     - Setup
     - Hold FF / SS
     - Update / prediction enable (probe)
     - Worst clock load slew
     - Wire
   * - grt-ndr-long
     - none (the rule on M4 to M7)
     - -5.5 ps
     - +14.1 / +26.5 ps
     - flow's report: +0.7 ps
     - 56.5 ps
     - 458,125 um
   * - grt-ndr-upper
     - the rule on M6 and M7 only
     - -2.4 ps
     - +14.6 / +31.5 ps
     - -3.9 / -2.4 ps (flow's report: +4.3 ps update)
     - 56.5 ps
     - 459,451 um
   * - grt-ndr-space
     - double width on M6 and M7, double spacing on M4 to M7
     - -48.9 ps (``u_history.shift_select[2]`` to
       ``u_dispatch.part_update_weight_index[230]``)
     - +18.2 / +30.4 ps
     - not read
     - 
     - 459,473 um
   * - grt-seg60
     - the rule on M6 and M7; the gated trees' segments to 60 um
     - -0.0 ps
     - +14.4 / +15.5 ps
     - +12.8 / +30.9 ps
     - 65.1 ps (``clknet_regs_leaf_128``, which no change touched)
     - 456,898 um

None overflowed. grt-ndr-space lost 49 ps on paths into the update
registers and was dropped.

grt-ndr-upper was then routed in detail (route-ndr-upper, 8 threads): 12,882,
2,307, 1,861, 91, 3, 3 and 0 violations after iterations 0 to 6, none of
them rectangle-only, against 12,872, 2,442, 1,959, 67 and 0 at iteration 9
without the rule (run-ea7551d).

The gated trees' segments
~~~~~~~~~~~~~~~~~~~~~~~~~

A probe read the clock arrival of each leaf of the update tree on
grt-ndr-upper, less the delay buffers that the leaf balancing had put in
front of it. The leaves' own arrivals were split in two: the median leaf
came at 443.6 ps and the 75th percentile at 478.6 ps, up to 518.3 ps. The
top node ``clkbuf_update_438`` has four branches of 32 leaves each. The
late quarter hung behind two repeaters (``clkbuf_update_441`` and ``_442``),
which ``tree_segment`` puts on a segment of over 80 um at 40 um a repeater;
two other branches had one repeater each, and the fourth none. The leaf balancing delays every leaf more than
20 ps before the tree's 95th percentile (490.6 ps) towards it, 193 delay
buffers in all, so the tree below the gate took on the late branch's two
repeaters, and the gate's clock came that much earlier.

Lowering the balancing's target would not have served: at the median the
tree's mean would fall by 30 ps but the late quarter would stand up to 75 ps
after it, past the bar that sign-off's clocks check sets for the port
registers' arrival. The segments of the two gated trees now run to 60 um
(``flow/bpu/cts.tcl``); their long ones are wide on M6 and M7. In grt-seg60
the leaf balancing put 155 delay buffers under the update gate (193 before)
and 152 under the prediction gate (238), each gate got one more delay buffer
in front of it, and before timing repair the update enable was -95.6 ps
(-126.4 ps).

grt-seg60 was being routed in detail (6 threads) when this record was
written: 13,375 and 2,178 violations after iterations 0 and 1 (12,882 and
2,307 in route-ndr-upper). It has not been routed to the end.

The ECO keeps the wires of a cell that only changes its threshold
-----------------------------------------------------------------

Why sign-off read eco1-ea7551d's update enable 11 ps worse than the ECO's
own timing was looked into with a probe that times the path on a database
with sign-off's parasitics (the SPEF of ``signoff run --only parasitics``),
on run-ea7551d's routed top and on eco1-ea7551d:

.. list-table:: ``upd_valid`` to the update gate's enable, SS, sign-off's extraction, probe
   :header-rows: 1

   * - 
     - run-ea7551d
     - eco1-ea7551d
   * - gate
     - ICGx3, LVT
     - ICGx3, SLVT
   * - enable net load on ``_54535_`` (INVx3, SLVT in both)
     - 12.8 fF
     - 15.1 fF
   * - ``_54535_`` delay, then wire to ENA
     - 19.6 ps, 11.6 ps
     - 21.0 ps, 15.6 ps
   * - gate setup time
     - 46.8 ps
     - 42.2 ps
   * - slack
     - -30.7 ps
     - -28.8 ps (sign-off's slack check: -30.3 ps)

The cells in front of the gate were SLVT already; the ECO changed only the
gate. Swapping it gained 4.6 ps of setup time, but ``eco_timing.tcl``
unrouted every net of a cell whose master changed, and the enable net came
back from the ECO's route 2.3 fF heavier, which cost 5.4 ps. The rest of the
gap to the ECO's own figure was not traced.

In the kit's three cell LEFs, the LVT, RVT and SLVT macro of each of the 212
cells differ only in their implant layers (compared line by line), so a cell
swapped to another threshold in place keeps every pin shape where its wires
end. ``eco_timing.tcl`` now keeps those wires and unroutes only the nets of
new, resized and moved cells. A probe on route-ndr-upper's routed database
ran the new loop after swapping the update gate to SLVT and resizing
``clkbuf_update_438``: the loop counted one swap and one resize, kept the
enable net's wire and unrouted the two nets of the resized buffer. The
change has not yet run in a whole ECO round.

One ECO round on route-ndr-upper (eco1-ndr-upper)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route-ndr-upper went on to its final layout and the first ECO round (8
threads), with the ECO above. Before the repair, on sign-off's parasitics,
the ECO read setup -42.0 ps at SS (``u_dispatch.part_update_weight_index[221]``;
81 endpoints) and hold -2.7 ps (worst corner). It split 15 long nets over the slew limit,
resized 53 cells (41 of them to another threshold) and put in 10 hold
buffers, and read setup +10.2 ps and hold +10.0 ps after. It kept the wires
of 38 cells swapped in place and unrouted 97 nets. Its detailed route
passed pin access without DRT-1231 and had 1,723 violations after the first
iteration when this record was written; the round had not ended, and its
layout has not been read by sign-off.
