Routed partition and sign-off of timing and layout
==================================================

The partition was routed in detail from the global route
(``make -f flow/route.mk part-route``), filled with filler and decap cells, and
streamed to GDS through the KLayout merge (``part-final``). Detailed routing
took 29 minutes on 8 threads and ended clean::

    [INFO DRT-0199]   Number of violations = 5230.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 530.      (1)
    [INFO DRT-0199]   Number of violations = 280.      (2)
    [INFO DRT-0199]   Number of violations = 10.       (3)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The platform has no metal fill rules (``FILL_CONFIG``), so ``USE_FILL = 1``
stopped the fill step with ``can't read "::env(FILL_CONFIG)"``. It was taken
off, and the rows carry filler cells only. ASAP7 has no antenna rules, so
antenna repair had nothing to do.

Sign-off's timing and layout checks then ran on the routed database::

    signoff run signoff/bpu_part.toml --only timing,layout \
        --out build/flow_route/signoff_timing -j 8 -D work=build/flow_route

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    ERROR power        the bench does not build: %Error-MODMISSING: rtl/bpu_sram_64x256.sv:27:3:
                       Cannot find file containing module: 'fakeram7_64x256'
    ERROR ir           (the same)
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                       scan_out[1], scan_out[2]
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed

The two scan outputs hang on the net of their chain's last flop, whose QN also
drives an inverter into the logic (``u_buffer.entry_weight_train[1][7]`` and
``u_buffer.entry_touch_weights[1]``). The chains are stitched after the ports
are buffered, so these two ports never got a buffer. The power and ir checks
stop in the bench build, which reads ``rtl/bpu_sram_64x256.sv`` without the
model of its SRAM.

====================================  ==================  ============
Figure                                Flow, global route  Sign-off
====================================  ==================  ============
Setup slack (func, SS)                +113.6 ps           +126.6 ps
Setup slack (func, TT, FF)                                +221.5, +275.0 ps
Hold slack (func, FF)                 +17.7 ps            +6.5 ps
Hold slack (func, TT, SS)                                 +16.0, +26.7 ps
Setup slack (shift, SS)                                   +6.21 ns
Clock latency, skew                                       257 ps, 50 ps
Port skew                                                 38 ps
Clock slew (TT)                                           26.8 ps
Overflow, router violations           0                   0
Cells, cell area                      19,391, 2,274 um2   19,391, 2,274 um2
Utilization                                               56.0%
Wire length                           165,728 um          135,872 um
====================================  ==================  ============

Hold at the fast corner came out 11 ps below the flow's figure at global route.
The worst path runs from ``scan_in[1]`` through one hold buffer to
``u_weights.g_table[6].row[59]`` SI, and the next from a row register into
``u_weights.g_table[7].u_sram.u_ram`` (+12.1 ps).

The flow's own report on the extracted database (``make -f flow/route.mk
part-route-report``, both corners in one session) read setup +120.9 ps and
hold +3.4 ps at the fast corner, a little below sign-off's.

Not run here: drc, lvs, power and ir, and the levels check against the top.

The bench build fault came from the partition's sign-off configuration, which
named only the 256x64 macro although the partition is simulated inside the
top's bench. The configuration now names the top's macros too (commit
"Partition sign-off: models of the top's macros"); power and ir have not been
run again since.

Layout checks after the configuration fix
-----------------------------------------

The same routed database was then run through the remaining layout and deck
checks::

    signoff run signoff/bpu_part.toml --only power,ir,drc,lvs,electrical \
        --out build/signoff/part_layout -j 10 -D work=build/flow_route

::

    FAIL  electrical   fail port_buffers: scan_out[1], scan_out[2]
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 39 of the die's 192 windows
          note: 9917 markers lie in 13 rules that stock blocks break too
    PASS  ir           2 of 2 items passed

Power on the workload came to 22.2 mW, of which 18.3 mW is the ten SRAMs as
their Liberty counts them. The requirements take 1.2 mW for each 256x64, 12 mW
for ten, so the macro power is not yet set to that figure. Static drop was
0.36% (2.5 mV) against the partition's 0.5% share, fed over its 21 M6 pin
shapes per rail with ideal supplies. The port buffers of the two scan outputs
remain to be added by the chain stitching.
