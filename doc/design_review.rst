Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and received only the requirements and the plan. Each finding below was
shown with a failing case and fixed in the plan or in the specification
(``doc/interface.rst``). The last column names the bench run
(``+test=NAME`` of ``tb/bpu_tb.sv``) or flow run that covers it. Runs are
described in ``doc/verification.rst``. DR-16 to DR-19 come from a later
review of the changed outline, clock tree and power grid by a reader who had
no part in those changes, with the requirements, the plan and the scripts.
DR-20 to DR-26 come from a review of the 900 MHz grade's plan section, its
constraints, limits and configurations, and the first RTL change for it, by a
reader who had no part in them. That reader also proved the fold source's
new form equal to the old one in every cycle that reads it (k-induction on
a miter of the two ``bpu_history`` modules) and ran the bench at both periods.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Gated clocks never see the core reset. A partition whose gate enable
       starts at 0 leaves reset with random buffer entries and a stuck
       credit, and the top then overfills its buffer.
     - high
     - The synchronized reset is ORed into every clock gate's enable
       except the update port's field gate, whose flops have no reset and
       are read only with the port's valid bit. The
       minimum reset length covers every gated branch that is reset.
     - ``reset_both`` (resets from a running state); the sign-off gate-level
       runs of the top's synthesized netlist from three random starts and
       from all ones (top-signoff-1, gatesim passes); the four-state Icarus
       reset run (``make check-x-reset``, passes)
   * - DR-2
     - Sensor crossings lose or mix trim and carry no reset. Two trim
       packets on consecutive cycles flip a toggle twice, a packet near a
       capture edge gives mixed bits, and a sensor reset alone gives a false
       sample or leaves trim unsent.
     - high
     - Trim and enable cross by request and acknowledge, the newest pending
       write is sent next, each reset is synchronized into the other domain,
       trim is sent again after a reset, and the readout stays invalid until
       a new sample.
     - ``config`` at two phases of ``sensor_clk``, ``reset_sensor``,
       ``reset_core``, ``reset_both``; the sign-off crossings check of the
       routed top (top-signoff-1, 7 of 7 items pass)
   * - DR-3
     - Sums wrap at 9 or 10 weight tables. At 10 tables with every weight at
       127 an 11-bit partial sum wraps to -778. Ten SRAMs also need 167 um
       along a 160 um edge.
     - high
     - Partial sums are 8 + clog2(``WEIGHT_TABLES``) bits wide and the total
       two more. The partition floorplan is derived from the parameter.
     - ``saturate`` (every weight at +127 and at -128); elaboration at 6 and
       10 tables
   * - DR-4
     - A repair meets a request in its own cycle. ``upd_valid`` arrives too
       late to lower ``req_ready``, so the request is indexed on the old
       history and lost at the reload.
     - high
     - The front end offers no request in a repair's cycle nor until the
       repair is accepted and ``req_ready`` is 1 again. ``req_ready`` is 0
       until the reload is done. The outcome of a violating request is
       specified.
     - ``repair`` (with and without a request in the repair's cycle)
   * - DR-5
     - Updates starve at one request per cycle. No SRAM is ever idle, the
       buffer fills and a repair waits without bound.
     - medium
     - While any update buffer is at least half full, ``req_ready`` is 0 in
       one cycle of four.
     - ``backpressure``
   * - DR-6
     - Ready stays 1 for a cycle inside reset, so a transfer offered then is
       accepted and discarded.
     - medium
     - Each ready output is its register ANDed with the inverted
       synchronized reset.
     - ``reset_core`` and ``reset_both`` (transfers offered in every cycle of
       reset entry and exit)
   * - DR-7
     - The top SRAMs' rows are overwritten before use. All SRAMs read at
       ``n+1``, but the bimodal counter is used at ``n+3`` and the chooser
       at ``n+4``.
     - high
     - The bimodal and chooser indices are piped so that each SRAM reads in
       the cycle before its data is used.
     - ``workload`` and every run (each prediction checked against the
       model); placed timing of the top (``runs/bpu_top_congestion.rst``)
   * - DR-8
     - The column cannot carry its north-south wiring past the sensor: 1,600
       to 1,860 wires against about 1,950 usable tracks.
     - high
     - History and folded copies move south beside the fold unit, the
       chooser goes south and the bimodal north, and the column width is set
       from the track demand.
     - Top-level global route with no overflow and the sensor row at 59% of
       its tracks (``runs/bpu_top_congestion.rst``)
   * - DR-9
     - The platform's 256x64 model ORs each write into the old word, so
       every decrement reads back wrong.
     - medium
     - The project has its own models of both macros, with a plain write.
     - ``saturate`` (training down and reading back); the sign-off macros
       check of the routed top (top-signoff-1, 19 of 19 items pass)
   * - DR-10
     - No SRAM is initialized. After power-up a lookup sums 32 random
       weights and a model cannot predict the outputs. The plan did not say
       whether a later core reset keeps the tables.
     - high
     - After each core reset every row of all 43 SRAMs is written to 0,
       with both ready outputs at 0, before the first transfer.
     - ``reset_core`` (tables cleared, first access after ready); the
       sign-off gate-level runs from three random starts and from all ones
       (top-signoff-1, gatesim passes)
   * - DR-11
     - Requests that the front end discards stay in the history. A
       redirected block is indexed with the discarded blocks' path bits, so
       the same program path gets different indices on each pass.
     - medium
     - A rewind transfer on the request port removes the path bits of the
       youngest K requests. The history keeps 14 extra bits, and the fold
       unit rebuilds the folded copies.
     - ``rewind``
   * - DR-12
     - Allocation decided from old metadata puts the same tag and slot into
       two ways when two updates of one block allocate in turn.
     - medium
     - Allocation is decided against the row as read. A way that already
       holds the tag and slot takes a counter update instead.
     - ``alias``
   * - DR-13
     - The sensor views turn a maximum output delay into a hold guarantee.
       Outputs valid 1.2 ns after the clock say nothing about their earliest
       change, so hold analysis would be optimistic.
     - medium
     - The earliest change of ``data`` is taken as 0 ns in every corner.
       ``data`` is captured, and ``trim`` and ``enable`` are launched, on
       the falling edge of ``sensor_clk``.
     - ``config`` and ``reset_both``; sign-off timing of the routed top with
       the sensor's views (top-signoff-1) ran, but its hold check fails on two
       ``clk`` paths, so it does not yet show ``sensor_clk`` hold met
   * - DR-14
     - Up to three buffered updates never progress while requests arrive in
       every cycle, because the half-full throttle never starts.
     - medium
     - The throttle also starts when the head of any buffer has waited 24
       cycles.
     - ``backpressure``
   * - DR-15
     - The plan's single top buffer serves both the bimodal and the chooser
       SRAMs, which one lookup reads two cycles apart. At three requests in
       four cycles they are never idle in the same cycle, so the head
       waits for a bank that the previous lookup did not use, the buffer
       fills and 166 updates of the workload were refused in the reference
       model.
     - high
     - The top has two buffers, one for the bimodal table and one for the
       chooser, each with its own credit, and the ready rule counts six
       buffers.
     - ``workload`` (no refused update), ``backpressure``
   * - DR-16
     - The update gate's enable cannot reach it in time. The gate stands
       beside the root at the die centre, about 110 um north of its 1,126
       registers at the south edge, so its clock comes about 320 ps before
       theirs at the slow corner, and ``upd_valid`` reaches it through
       the accept logic 680 ps after their mean. That leaves about 160 ps
       to cross the column. The flow's own tree (``flow/bpu/cts.tcl`` and
       ``flow/bpu/post_cts.tcl``) built on top-9's placed database and
       timed without the 5% derate fails the gating check at
       ``u_update_clock_gate`` by 130 ps before setup repair and by 23 ps
       after it. The prediction gate, fed from ``req_valid`` at 500 ps,
       closes with 0.2 ps.
     - high
     - The prediction and update gates stand at the centre of their own
       loads as LVT cells, reached from the root over repeaters, and each
       tree's balancing delay goes in front of its gate. The timing ECO
       swaps a gate whose enable still misses setup to its LVT twin.
     - top-10's clock tree stage (update gate's enable at -31.9 ps after
       repair, from -130 ps on E4, ``runs/bpu_top_clock_tree.rst``); sign-off
       timing of the routed top
   * - DR-17
     - The top's SRAMs are clocked after its registers. The prediction
       tree hangs the three SRAM gates on its register leaves, the
       arrangement that ``runs/bpu_part_clock_tree.rst`` rejected for the
       partition. On the same database the SRAM clock pins arrive 577 to
       593 ps at the slow corner against the registers' mean of 519 ps,
       and 404 of the 415 timed SRAM inputs fail hold at the fast corner
       before repair, worst -47 ps at ``g_bimodal[1]`` ``wd_in[7]``.
     - medium
     - The SRAM gates hang on a tree of their own from the prediction gate
       (``predict_srams``), so that the SRAM clock pins come before the
       registers that their read paths reach.
     - E5 of the clock tree study (``runs/bpu_top_clock_tree.rst``); hold
       at the SRAM inputs in sign-off timing of the routed top
   * - DR-18
     - The 75 ps clock-path limit does not keep register clock pins under
       sign-off's 60 ps at the typical corner. It rests on one ratio of
       1.32 between the slow and typical corners, but on a wire-dominated
       net the ratio is near 1, since the kit has one RC corner. In
       top-9's routed top with sign-off's parasitics,
       ``u_history.history[144]`` has 63.3 ps at the slow corner and
       58.2 ps at the typical one (1.09). At 1.09 a register clock pin
       that meets 75 ps at the slow corner can have 69 ps at the typical
       corner, which ``scripts/layout_targets.py`` passes.
     - low
     - The SDC comments and the plan no longer rest on the ratio. The trees
       are built to 55 ps at the slow corner, and sign-off's clock check holds
       clock pins to 60 ps at the typical corner, which the project's check
       does not repeat.
     - sign-off's clock slew check at the typical corner on the routed
       top
   * - DR-19
     - Two figures in the changed text disagree with what is built. The
       outline section calls the new partition 1.3 um narrower than the
       first one, but its table goes from 151.200 to 149.472 um, which is
       1.728 um. The clock section puts the root 5 um north of the
       sensor's halo, but ``flow/bpu/cts.tcl`` places it 5 um north of the
       sensor's edge, 2 um beyond the 3 um halo.
     - low
     - The plan gives the partition as 1.296 um narrower than the first die
       as built (150.768 um; the old table's 151.200 um was stale) and the
       root 5 um north of the sensor, 2 um beyond its halo.
     - a reading of ``flow/common/outline.py``'s log and the clock tree
       stage's log against the plan (top-10)
   * - DR-20
     - The grade's changes reach the 800 MHz grade too. The history's select
       copies change ``rtl/`` for both grades, and the SDC now gives
       ``sensor_rst_n`` 5,000 ps and counts chain 19's scan ports from
       ``sensor_clk``. Plain ``make signoff`` no longer builds what release
       1.1 signed off, the chains on ``clk`` grow, and the plan's "same RTL"
       and the README's RTL freeze no longer hold.
     - high
     - Both grades are signed off again on one commit, and the plan, the
       README and the integration guide give the changed RTL and chains.
     - ``make signoff`` and ``make signoff GRADE=900`` of the same commit
       (``runs/grade900_runs.rst``)
   * - DR-21
     - The first select copies loaded 80 flops from the shift select's and
       the pending rewind's next state, and so from ``req_valid`` and
       ``upd_valid``, whose port paths already failed at 1,111 ps.
     - medium
     - The fold source now selects between the port's history and the
       rewound history on 16 copies of ``port_valid``, loaded from the
       acceptance; the rewound history is 0 while no rewind is pending,
       when nothing reads the fold unit.
     - the reviewer's k-induction proof of the new form against release
       1.1's; bench, coverage and mutants in CI; the grade's runs
   * - DR-22
     - The plan's clock-slew paragraph claimed 10 ps of margin over the
       build targets and that the trees are the same at both grades.
       Sign-off's 60 ps holds only at register clock pins, the SDC's 75 ps
       at every pin, release 1.1 stood at 73.1 ps on a buffer input (1.9 ps
       to spare), and each grade builds its own trees.
     - medium
     - The paragraph gives the measured margin and says that each grade's
       trees are built and checked on their own.
     - ``make check-layout`` of each grade's run
   * - DR-23
     - Delaying a gated tree for its enable also delays the port registers
       below the gate, and the port-skew bar falls to 5% of 1,111 ps
       (55.6 ps) from 62.5 ps. A ``pred_*`` register moved 49 ps later
       could break it.
     - medium
     - The update gate's enable reads no port any more. The port
       register's fields have a gate of their own, enabled by ``upd_valid``
       and balanced like the other trees by delay in front of the gate
       (trial t15 at 900 MHz: port registers 447 to 495 ps against a mean of
       484 ps over all registers, before routing). The plan gives the
       port-skew bar of each grade, and the prediction gate keeps its enable
       from ``req_valid``.
     - sign-off's clocks check (port skew) of the grade's top
   * - DR-24
     - The reset minimum of 48 cycles of ``clk`` is 60 ns only at 800 MHz.
       At 1,111 ps it is 53.3 ns, under the sensor reset's 60 ns; the bench
       holds both resets for 48 cycles at either grade, and the X check
       runs at 1.25 ns only.
     - medium
     - ``doc/interface.rst`` states both minimums in ns and in cycles at each
       grade (55 cycles of ``clk`` at 900 MHz). The locked bench is not
       changed: at 900 MHz it tests resets shorter than the stated minimum,
       and all its reset runs pass there.
     - open: no run holds the resets for exactly the stated minimum at
       900 MHz, and the X check is not run at 1,111 ps
   * - DR-25
     - The top's scaled IR figure read 0.77%; 0.679% times 1.125 is 0.76%.
       A request path starts, not ends, at a port.
     - low
     - Corrected in the plan.
     - reading of the corrected text; the grade's ir check gives the figure
   * - DR-26
     - The grade's limits files are not locked, so an edit that eases a
       budget or the period would pass the lock check.
     - low
     - The lock holds the 800 MHz limits only; the grade's limits carry the
       locked text with the period and shares changed, and
       ``signoff run --only lock`` notes that they are the project's own.
     - open: only a reading of the two files against the locked ones
