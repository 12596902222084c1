Verification
============

The unit is verified against a reference model written from
``doc/interface.rst``. The model, ``model/bpu_model.py``, is cycle-exact at
the ports. A stimulus generator, ``model/make_vectors.py``, drives it in a
closed loop with a front-end agent that respects ``req_ready`` and a back-end
agent that returns updates with the right history checkpoints, and writes
each run's inputs and expected outputs to ``tests/cases/NAME.stim.hex`` and
``tests/cases/NAME.expect.hex``. The testbench, ``tb/bpu_tb.sv``, replays the
inputs into the RTL or a netlist and compares every ready output and every
prediction with the model in every cycle. The sensor readout is asynchronous
to ``clk``, so the bench checks it with its own rules in
``tb/bpu_sensor_checker.sv`` instead.

The vectors are generated for eight weight tables, so the bench runs at that
size only. ``python3 scripts/elaborate_sizes.py`` elaborates both levels at 6,
8 and 10 tables, which is the check that DR-3 names for the other sizes.

To rebuild the vectors after a change of the specification, run
``python3 model/make_vectors.py``. To run the bench as sign-off runs it, run
``signoff run signoff/bpu.toml --only design,bench``.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Requests in three of four cycles and an update offered every tenth
       cycle, then an idle window and a back-to-back window. Prints the
       throughput, latency and power-window figures.
   * - ``reset_core``
     - Core resets of minimum length in mid-traffic and during buffer drain,
       a request and an update in the first cycle after each ready output
       returns, and the sensor kept enabled across each reset, enabled again
       after it and sampled afterwards
   * - ``reset_sensor``
     - A sensor reset of minimum length in mid-traffic
   * - ``reset_both``
     - Both resets together at their minimum lengths, starting in each of the
       eight ``clk`` cycles of a ``sensor_clk`` period, with trim writes in
       flight and samples checked after every reset
   * - ``repair``
     - Repairs with and without a request in the repair's own cycle
   * - ``rewind``
     - Rewinds of 0 to 7 requests, beside repairs and updates
   * - ``saturate``
     - Weights, counters and chooser weights trained to both limits and back
   * - ``backpressure``
     - A request in every cycle with updates, the half-full and age
       throttles, and the wait of a repair
   * - ``config``
     - Threshold and chooser-mode changes among updates, and back-to-back
       sensor trim writes at every phase of ``sensor_clk`` (two runs at
       different sensor phases)
   * - ``alias``
     - Lookups and updates on one row at every relative timing, two updates
       to one row, duplicate allocations
   * - ``random``
     - A seeded random mix of every legal transfer

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic from the RTL as Yosys reads it. On the commit that added the
survivor tests, the bench caught 29 of 30 and 18 of 20 (bars 85% and 70%).
Three mutants survive, and no test at the ports can catch them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``bpu_sync``: the acknowledge synchronizer resets to 1
     - The trim is sent again one ``clk`` edge later after a reset. The
       sensor samples the request only at its next rising edge, 10 ns later,
       so the sample stream is unchanged at every phase tried. It shows only
       as a skipped intermediate trim value, which the specification allows.
   * - ``u_part2.reset_q`` stuck at 0 in the buffer's activity
     - The buffer may touch one SRAM row in the first cycle of reset. The
       clearing sweep overwrites every row before any lookup.
   * - ``bpu_dispatch``: the update clock gate's enable stuck at 1
     - Only power changes. Every data field on that clock is read only under
       a valid bit that the gate's enable already covers.

Coverage of the same bench is 99.2% of lines and 99.1% of branches.

Project checks
--------------

The sign-off command does not trace scan chains, simulate four-state
resets, time the unit flat or measure some of the specification's layout
and power targets. The scripts below cover those, and ``make signoff`` runs
each of them after the sign-off runs of both levels. Every script exits with 1
when its target is missed or when it cannot run, and each has a
``--selftest`` that runs it on a bad input from ``tests/cases/`` and passes
only if the check fails there. Their latest figures are in the README.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py LEVEL`` checks that each chain shifts in the final
netlist (``build/flow_route/results/asap7/LEVEL/VARIANT/6_final.v``, with the
partition's for the top; ``--flow``, ``--variant``, ``--part-netlist`` and
``--top-netlist`` point it elsewhere). It traces every chain back from its ``scan_out`` through the SI pins of
the scan flops, through port and repair buffers and, at the top, through the
partition copy that carries it, until it reaches ``scan_in``. The trace gives
each chain's length, clock, number of falling-edge flops and polarity. SDFH
and SDFL cells have only a QN output, so a chain with an odd number of flops
inverts. The trace fails if a path reaches any other cell, a constant or a net
with two drivers, if a chain mixes clocks or puts a falling-edge flop behind a
rising-edge one, if a chain's clock or partition differs from the Scan section
of ``doc/interface.rst``, if a flop lies on no chain, or if a clock's longest
chain is more than 10% above that clock's mean.

The script then simulates the netlist with Verilator in shift mode.
``scan_en`` and ``test_mode`` are 1, the other inputs are 0, and both clocks
run at the 10 ns shift period, with ``sensor_clk`` 3 ns behind ``clk``. In
every cycle a pseudo-random bit enters each ``scan_in`` after the falling
edge, and each ``scan_out`` is read just before the next rising edge. The
resets are released for the first half of the run and asserted for the
second. Every ``scan_out`` must equal its ``scan_in`` delayed by the chain's
length, with the chain's polarity, in every cycle after the first bit
arrives. The cells use the platform's Verilog models, renamed for the L and SL
variants, with 10 ps of clock-to-output delay added to every flop in the
script's own copy. Without it, a flop behind more clock buffers can take its
neighbour's new bit in the same edge.

The selftest applies each fault of ``tests/cases/scan_faults.toml`` to a copy
of the netlists: a scan enable tied low (caught by the simulation), two SI
nets exchanged and an SI pin tied low (caught by the trace), and flops moved
from one chain to another (caught by the balance rule). The simulation
checks connectivity and function with idealized delays, not shift timing,
which the sign-off's ``shift`` mode times.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/x_after_reset.py`` compiles the RTL with Icarus
(``iverilog -g2012``), together with the sensor model, both SRAM models and
the kit's model of the clock gate cell, and runs ``tb/x_after_reset_tb.sv``.
No flop and no SRAM row is initialized, so every one starts at X. The
testbench holds every input at a known idle value and asserts both resets
together for their minimum lengths, once from time zero and once after 16
cycles of free running. It samples the outputs just before every rising edge
of ``clk`` for 400 cycles after the release. Once both ready outputs are 1,
it sends a sensor enable, 24 requests and two updates, so that predictions
and sensor samples are checked as well.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``req_ready``, ``upd_ready``, ``pred_valid``, ``sensor_readout_valid``
     - 0 or 1 in every cycle from the release of reset
   * - ``update_credit`` of each partition
     - 0 or 1 in every cycle, through the top's instances
   * - ``sensor_readout``
     - Known in every cycle, since a core reset clears it
   * - ``pred_taken``, ``pred_meta``
     - Known while ``pred_valid`` is 1
   * - ``scan_out``
     - Not checked, since it is read only in shift mode

The selftest applies each ``tests/cases/x_after_reset_*.patch`` to a copy of
the RTL, where each patch removes the reset of one control register. Note
that Icarus takes the else branch of an ``if`` whose condition is X, so an
unknown register that feeds only such a condition can stay hidden. The check
runs on RTL only, not on the netlists.

Flat timing
~~~~~~~~~~~

Sign-off times the top with each partition copy as its Liberty view, so it
sees neither the paths inside a placed copy nor the clock tree behind each
copy's clock pin. ``scripts/flat_timing.py`` times the unit flat in OpenSTA
from the outputs of both sign-off runs: the top's and the partition's
``layout/final.v``, linked with the four copies as real hierarchy, and their
``parasitics/SS.spef`` and ``FF.spef``. Each mode and corner runs in a
session of its own with that corner's Liberty only, and reads
``constraints/bpu_func.sdc`` or ``bpu_shift.sdc`` with the clocks propagated.

The script joins the two levels' parasitics into one SPEF, so that each net
into or out of a copy carries the copy's wire as well as the top's, because
OpenSTA's ``read_spef -path`` joins them only in some orders of reading. The
port budgets count from the same reference register as at sign-off: for each
clock, mode and corner the script reads the reference pin from the constraints
that sign-off's timing of the top read (``timing/MODE/CORNER/effective.sdc``)
and fails if that file is missing, names two pins for one clock, or names a pin
that the flat netlist does not have. In shift, ``test_mode`` is freed from its case analysis after the
SDC is read, because OpenSTA passes no rising edge through an ASAP7 clock gate
whose test enable is held at 1. The script checks that ``test_mode`` reaches
nothing but the gates' test pins, which are then the only endpoints left
without a clock.

Paths are reported in groups: inside each copy, top to partition, partition
to top, between partitions and top only. The run fails on negative setup or
hold slack in any mode and corner (setup is judged at FF too), an
unconstrained endpoint, a loaded net without parasitics, a path in no group,
a ``check_setup`` warning, an OpenSTA error, a missing input or a time-out.
Each session writes ``build/flat_timing/MODE_CORNER/``. The selftest
multiplies every capacitance of the partition net ``result_sum[0]`` by 1000
(``tests/cases/flat_timing_heavy_net.py``) and passes only if the worst path
through it in every copy fails.

Idle power
~~~~~~~~~~

``scripts/idle_power.py`` measures the idle and full-load standard-cell power
on the final netlists, because the idle figure depends on the clock tree and
the clock gates. It builds the testbench with Verilator on the top netlist
and its four partition instances, with the kit's combinational cell models,
the sequential and clock-gate models in ``tb/idle_power_cells.v`` and the
SRAM and sensor models in ``views/``. It runs ``workload`` once, which must
pass, and takes the full and idle windows from the figures that the run
prints. Two more runs dump one window each to a VCD
(``tb/idle_power_bench.sv``). The top netlist runs inside a generated shell
that passes each input other than a clock through a nonblocking copy, because
the installed Verilator stops with an internal error when it traces a net
that the bench drives directly.

OpenSTA then reads both netlists at the typical corner, the functional
constraints, the TT parasitics of each level and one window's dump, and
reports the power of every instance. The SRAMs and the sensor are left out
of both figures. The check passes when the idle figure is at most 15% of the
full one and at least 95% of the pins take their activity from the dump.
Glitches are not counted. The selftest ties every clock gate enable high
(``tests/cases/idle_power_icg_open.py``) and passes only if the ratio then
fails.

Layout targets
~~~~~~~~~~~~~~

``scripts/layout_targets.py`` measures the layout targets that sign-off does
not, on the routed database of each level. OpenROAD reads the database with
``flow/common/layout_facts.tcl`` and writes its facts as JSON, and the script
judges them.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ``utilization_bpu_part``, ``utilization_bpu``
     - standard cells and macros over the core, on the placed and on the
       routed database, without taps, fillers, decaps and endcaps
     - 54% +- 1 on the placed partition, none on the routed partition or
       the top
   * - ``sensor_halo``
     - instances of any kind, and shapes of signal and clock nets on M1 to M4
       and V1 to V4, that overlap the outline of ``u_sensor`` grown by 3 um
     - none
   * - ``slvt_bpu_part``, ``slvt_bpu``, ``slvt_unit``
     - standard cells whose master ends in ``_SL``, per level and for four
       partitions with the top
     - 25%
   * - ``clock_tree_bpu_part``, ``clock_tree_bpu``
     - latest arrival of ``clk`` at every register and SRAM clock pin (and
       at the partitions' ``clk`` pins in the top) at SS, TT and FF, as
       minimum, mean and maximum, and the skew between them
     - none stated, so the figures are reported only
   * - ``clock_slew_bpu_part``, ``clock_slew_bpu``
     - worst slew at any pin of the clock network at each corner
     - the SDC's ``set_max_transition -clock_path`` in each mode that sets
       one; the constraints set none, so figures are reported only
   * - ``sensor_ir``
     - worst static drop at the nodes of ``u_sensor`` in
       ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the top's
       sign-off output, as a share of that run's supply
     - 1%

The selftest writes a bad input for each check with the
``tests/cases/layout_targets_*`` files: a cell and an M3 wire moved into the
sensor's halo, every partition cell swapped to SLVT, a partition core of half
the height, a clock-path slew limit of 5 ps, missing parasitics, a sensor
supply node 1.4% low, and the partition's IR output, which has no sensor.
