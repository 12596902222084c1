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
