CI targets, early sign-off and the floorplan check
===================================================

``make ci`` runs ``scripts/ci.py``, whose steps call these targets. Each one
works from an empty build folder, and ``make ci WORK=... SIGNOFF_OUT=...``
keeps a measurement away from the main databases.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``ci-place``
     - The partition from synthesis through global placement, then its
       grid, constraints, macros and supplies (``flow/common/ci_check.py``).
   * - ``part-early``
     - ``signoff run signoff/bpu_part.toml --early`` on the partition's
       ``3_3_place_gp.odb``, into ``build/signoff/bpu_part_early``.
   * - ``top-early``
     - The partition's views from ``ABSTRACT_SOURCE`` (``3_3_place_gp`` in
       CI, ``3_place`` otherwise, one corner a session: slow, typical, fast),
       the top's synthesis, and ``signoff run signoff/bpu.toml --early`` on
       its netlist, into ``build/signoff/bpu_early``.
   * - ``check-floorplan``
     - The top's floorplan, then ``flow/common/check_floorplan.py`` on the
       partition's global placement and the top's ``2_floorplan.odb``.

Early sign-off
--------------

Both levels end in ``SIGNOFF PARTIAL`` with lock, placement (partition
only), sdc, constrained and exceptions passed. Getting there took these
changes:

* The partition's port budgets went into ``signoff/bpu_part.toml`` as
  ``[[timing.port]]`` entries (300 ps in, 800 ps for ``result_*``, 650 ps for
  ``update_credit`` and ``scan_out``, 3 ns in shift), because its limits file
  locks none.
* The top's crossings were bounded clock to clock. They now name their
  launching and capturing registers, one ``set_max_delay 1250
  -ignore_clock_latency`` and one ``set_false_path -hold`` for each of the
  seven crossings (toggle, sample, acknowledge, request, trim and enable, and
  the two reset crossings). Early sign-off counts 32 exceptions covering 120
  endpoints.
* The sensor's three Liberty views carry the same tables, so sign-off takes
  it as typical only and asks for a 10% derate. Both top SDC files now
  derate it like the SRAMs.
* The shift SDC put an input delay on ``req_ready`` through ``req_*``
  (``set_input_delay not allowed on output port``). The list now names the
  request inputs.
* Sign-off reads the partition at the top from its views under
  ``build/flow/bpu_part/views``, typical included, through ``[vars] work``,
  which ``make`` sets with ``-D work=$(WORK)``.

The first CI measurement then stopped at the top's floorplan::

    [ERROR STA-0560] set_false_path -from missing value.
    Error: 2_1_floorplan.sdc, 1673 STA-0560

The scan swap (``flow/scan/swap_flops.tcl``) destroys each flop and creates
its scan twin under the same name, and ``write_sdc`` then wrote the named
exceptions with no objects. The swap now clears the timer's constraints and
reads ``1_synth.sdc`` again, which binds them to the new flops. The partition
was not affected because it has no exceptions on cells.

Floorplan and scan check
------------------------

``flow/common/check_floorplan.py`` reads each database in its own OpenROAD
session (``floorplan_facts.tcl`` writes the facts as JSON) and fails on a
missing database, an OpenROAD error or a time-out. It holds:

* the partition: utilization 54% within 1 point (standard cells and SRAMs
  over the core, taps and endcaps left out), SRAMs fixed in R0 and MY pairs
  back to back, no row within the 1 um halo, every signal pin on the east
  edge on M4, routing layers M2 to the locked top layer (M6);
* the top: partitions R0, MY, MX and R180 in the NW, NE, SW and SE corners,
  plain channels at most 12 um with soft blockages, the sensor centred with
  its 3 um halo as a hard blockage and M1 to M4 obstructions and no rows,
  the column macros fixed inside the column with no row within 3 um, pins
  north and south inside the column on M5 and M7 and west and east inside
  the plain channel on M4 and M6, routing layers M2 to M7;
* scan at both levels: no plain flop, every chain stitched from
  ``scan_in[j]`` to ``scan_out[j]`` (through buffers), one clock a chain as
  ``SCAN_CHAINS`` declares it, falling-edge flops only after rising-edge
  ones, and no chain ending on a ``first_stage`` register. The top's chains
  are stitched at global placement, so on ``2_floorplan.odb`` only the scan
  flops are judged, and the script says so.

On the placed databases of both levels (part-3 and top-7) all targets
passed: partition utilization 53.8% and four chains of 439 flops, top chains
16 to 18 of 1,229 to 1,231 flops on ``clk`` and chain 19 of 34 flops on
``sensor_clk``. To see it fail, a copy of the top's
placed database was made in ``build/flow/check/bad/bpu_turned.odb`` with
``u_part1`` turned to R0 and ``upd_valid`` moved to the west edge on M4::

    check_floorplan: FAIL bpu: partitions: u_part1 is R0, not MY
    check_floorplan: FAIL bpu: 1 pins misplaced, first upd_valid on the west edge on M4, expected south
    check_floorplan: 2 targets missed

and it exited with 1.

Time
----

The whole ``make ci`` was measured once from an empty build folder
(``make ci WORK=build/flow_ci SIGNOFF_OUT=build/signoff_ci``), with the
flow's 4 threads and while another top placement ran on the machine. It
passed in 21 min 25 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - model self-test
     - 8
   * - signoff lock, design, bench, mutants
     - 186
   * - partition through global placement (``ci-place``)
     - 486
   * - partition early sign-off (``part-early``)
     - 52
   * - views, top synthesis and early sign-off (``top-early``)
     - 348
   * - top floorplan and the check (``check-floorplan``)
     - 206

The first measurement, before the swap fix, stopped at the last step after
14 min 25 s. The steps run one after the other, and the function step could
run beside the flow steps to save about 3 minutes.

Not checked here: whether the chains shift (no flush simulation), and the
top's chains in CI, which stops the top at its floorplan.
