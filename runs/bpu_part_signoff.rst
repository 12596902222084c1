Partition sign-off (part-signoff-2)
===================================

The partition was placed again from the frozen RTL (``make part-place``,
run part-4) with two changes to scan stitching, then taken through the clock
tree, routing and GDS (``make part-final``) and signed off in full::

    signoff run signoff/bpu_part.toml -D work=build/flow_route \
        --out build/signoff/bpu_part --record

The run ended with ``SIGNOFF PASS bpu_part: 27 passed`` and its figures are in
``runs/signoff.csv``.

Scan outputs and tie cells
--------------------------

The previous run (part-signoff-1) failed ``electrical`` because two scan
outputs had no port buffer. Port buffering skips an output that is tied to a
constant, and the chains are stitched after it. Stitching now drives each
``scan_out`` through a BUFx4 of its own at the pin. The first sign-off of the
new layout then failed twice on the same ports::

    FAIL  structure  fail drivers: 4 nets with drivers that can fight not listed under
                     [[allow]] what = "drivers": scan_out[0], ..., scan_out[3]
    FAIL  equiv      fail outputs: 4 of 125 outputs differ from the synthesised netlist

The tie cell that held each port low stayed on its old net, which still
carried the port's name, so the written netlist gave the port two drivers.
Stitching now removes that tie cell, and the final report stage
(``flow/common/final_cleanup.tcl``) removes any tie cell whose net has no
other pin; on this database it removed the four. The scan ports and flops are
listed under ``[[inserted]]``, so ``equiv`` compares the layout with
``scan_en`` and ``test_mode`` at 0.

Stitching also puts falling-edge flops first in a chain. A falling-edge flop
behind a rising-edge one takes the new bit in the same cycle and loses one.
The partition has none, so this matters only for the top's ``sensor_clk``
chain.

SRAM power
----------

Sign-off adds ``power.macro_mw`` to a macro's own Liberty power. The SRAMs are
now read from copies of their Liberty without power figures
(``make macro-views``), with ``macro_mw.fakeram_256x64 = 1.2``. The ten SRAMs
count 12.19 mW: 12.0 mW of their own and 0.19 mW of switching on the nets
that their outputs drive, which sign-off books to the driving instance.

Results
-------

Detailed routing took 28 minutes on 8 threads and ended with no violation
(5,335 markers after the first pass). Figures are sign-off's.

==============================  ==================  ==================
Figure                          part-signoff-1      part-signoff-2
==============================  ==================  ==================
Verdict                         FAIL (electrical)   PASS
Setup slack, SS                 +126.6 ps           +134.0 ps
Hold slack, FF                  +6.5 ps             +6.0 ps
Clock slew at typical           26.8 ps             27.8 ps
Clock skew, port skew           50, 38 ps           50, 38 ps
Power (typical, workload)       22.2 mW             16.2 mW
SRAM power                      18.3 mW (Liberty)   12.19 mW
Static IR drop                  0.36%               0.36%
Cells placed                    19,268              19,409
Wire length                                         135,587 um
==============================  ==================  ==================

Not judged here: flat timing with the top (``make check-flat-timing``), the
scan shift simulation and the layout targets, which the project's own scripts
check.
