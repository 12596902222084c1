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
     - A core reset of minimum length in mid-traffic, and a request and an
       update in the first cycle after each ready output returns
   * - ``reset_sensor``
     - A sensor reset of minimum length in mid-traffic
   * - ``reset_both``
     - Both resets together at their minimum lengths, at different phases of
       ``sensor_clk``, with trim writes in flight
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
