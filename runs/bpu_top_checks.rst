Project checks on the signed-off layouts (top-signoff-1, part-signoff-2)
========================================================================

The project's own checks, run on the outputs of the full sign-off runs of
both levels (``build/signoff/bpu`` from top-signoff-1 and
``build/signoff/bpu_part`` from part-signoff-2), at flow commit ``7772b87``.
Each check's bad inputs are listed in ``tests/cases/README.rst``.

Scan shift (``python3 scripts/scan_shift.py bpu``)
--------------------------------------------------

::

    chain length      clock falling inverting  through
        0    439        clk       0       yes  u_part0      (chains 0 to 15: 439 each,
       ...                                                    four through each partition)
       16   1231        clk       0       yes  bpu
       17   1231        clk       0       yes  bpu
       18   1229        clk       0       yes  bpu
       19     34 sensor_clk      27        no  bpu
    all 10749 flops lie on exactly one chain
    verilator: built in 464 s
    every chain matched for 1631 cycles or more
    PASS scan_shift bpu: 20 chains, lengths 34..1231

The partition's own run (4 chains of 439) passed on part-signoff-2 and was
not repeated.

Flat timing (``python3 scripts/flat_timing.py``)
-------------------------------------------------

Both netlists with their extracted parasitics (the script joins the two
levels' SPEF so that every partition copy carries its own wires), 111,945
cells (34,269 in the top), three minutes a session. Slow corner, functional mode::

    setup  WNS     -53.2 ps  TNS       -623.2 ps      42 violating endpoints
    group                check    WNS ps
    inside_u_part0..3    setup     184.5 to 184.7
    top_to_partition     setup      88.4
    partition_to_top     setup     251.8
    top_only             setup     -53.2   u_update_port.port_history[32] -> u_history.g_weight[22].g_long.fold[2]

Fast corner, functional mode::

    hold   WNS      -1.6 ps  TNS         -2.8 ps       2 violating endpoints
    inside_u_part0..3    hold       12.3 to 12.4
    top_to_partition     hold       50.0
    partition_to_top     hold        2.9   u_part0/u_tagged.result_counter[0] -> u_predict_tables.u_merge.merge_provider_counter[0]
    top_only             hold       -1.6   u_dispatch.part_update_weight_index[133] -> u_history.lookup_weight_index[135]/SI

    FAIL flat_timing: setup -53.2 ps, hold -1.6 ps (setup -53.2 ps at func SS, 42 endpoints;
         hold -1.6 ps at func FF, 2 endpoints; hold -1.6 ps at shift FF, 2 endpoints)

The misses are the top's own paths that sign-off's run also reports; every
path inside a partition copy and across a partition's edge meets. The
partition-to-top hold path keeps 2.9 ps flat at the fast corner.

Layout targets (``python3 scripts/layout_targets.py``)
-------------------------------------------------------

::

    PASS utilization_bpu_part: start 53.8%, final 55.5% (cells and macros over the core)
    PASS slvt_bpu_part: 3292 of 19409 cells SLVT, 16.96% (at most 25%)
    PASS clock_tree_bpu_part: clk insertion over 1766 sinks: SS 229/271/284 ps, skew 54 ps;
         TT 164/195/205 ps, skew 40 ps; FF 128/152/162 ps, skew 33 ps
    PASS clock_slew_bpu_part: worst clock-network slew SS 120.8 ps at clkbuf_regs_0_clk/A,
         sinks 36.8 ps (no set_max_transition -clock_path in the SDC)
    PASS utilization_bpu: start 87.9%, final 88.5% (cells and macros over the core);
         cells over the core less macros and halos 40.8% to 45.8%; no target for the top
    PASS sensor_halo: 0 instances and 0 signal shapes on M1 to M4 in the halo
         173.440, 107.848, 189.440, 129.848 um; 481 shapes on M5 and above
    PASS slvt_bpu: 2893 of 34265 cells SLVT, 8.44% (at most 25%)
    PASS clock_tree_bpu: clk insertion over 3698 sinks: SS 205/480/556 ps, skew 351 ps;
         TT 159/365/434 ps, skew 275 ps; FF 132/300/366 ps, skew 233 ps
    PASS clock_slew_bpu: worst clock-network slew SS 215.7 ps at clkbuf_3_1_0_clk_regs/A,
         sinks 63.3 ps; TT 213.1 ps, sinks 58.1 ps; FF 215.4 ps, sinks 56.3 ps
    PASS sensor_ir: worst drop 5.59 mV, 0.798% of the IR run's 700 mV supply,
         at u_sensor VSS (VSS) M1 (181.128, 118.848); 2 nodes (at most 1%)
    PASS slvt_unit: 16061 of 111901 cells SLVT, 14.35% (at most 25%)
    PASS layout_targets: 11 of 11 checks passed

A first run of this check started before the top's sign-off had written its
``report.json``, and failed ``sensor_ir`` as not measured; the run above was
made after.

The skew and insertion figures are given, not judged: the specification
sets no limit on them. The top's 351 ps of skew at the slow corner spans
its register trees and the SRAM clock pins; the clock slew of 215.7 ps is
the repeater's long wire to ``clkbuf_3_1_0_clk_regs`` (see
``runs/bpu_top_signoff.rst``). Neither SDC limits the clock path's slew, so
no clock-slew limit is judged here; sign-off's own clock checks pass apart
from port skew.

Idle power (``python3 scripts/idle_power.py``)
-----------------------------------------------

Gate-level netlists of both levels simulated on the bench's workload with
Verilator (built in 401 s), activity of the full window (2143.125 to
2643.125 ns) and of the idle window (4268.125 to 4568.125 ns) dumped, and
power computed in OpenSTA at TT with the extracted parasitics of both levels
(every pin took activity from the dump)::

                                        full      idle  idle/full   (mW, TT)
      clock tree                       7.202     1.032      14.3%
      flip-flops                      11.781     1.406      11.9%
      logic                            8.769     0.224       2.6%
      top, own standard cells         11.214     2.476      22.1%
      u_part0..3, standard cells  4.10 to 4.18  0.046 to 0.047   1.1%
      standard cells                  27.747     2.660       9.6%
      SRAMs and sensor (left out)     81.880     5.943       7.3%

    PASS idle_power: ratio 9.6% (idle 2.660 mW, full 27.747 mW)

The SRAMs' and the sensor's figures here come from the platform's and the
sensor's own Liberty power, not from the 1.2, 2.5 and 0.4 mW that sign-off
counts; they are left out of the ratio, which judges standard cells only.
91 drivers had no parasitics in the SPEF.

X after reset (``python3 scripts/x_after_reset.py``)
-----------------------------------------------------

RTL only; passed before (4 outputs known from cycle 2) and not repeated on
this run, since the RTL is frozen.
