Partition reshaped for a 3:2 die (part-5, part-signoff-3)
=========================================================

The column between the partitions was widened to 60.48 um for the wires
beside the chooser SRAM, and the die came out 362.880 x 237.696 um, a ratio
of 1.527 against the 3:2 outline (pending row ``outline_ratio``). The
outline is now a locked goal: at most 86,700 um2 for ``bpu`` and 17,100 um2
for ``bpu_part``.

Cause and fix
-------------

``flow/common/outline.py`` used to shape the partition for a 55 um column and
12 um channels, and the top then added the wider column on the partition's
shape. It now keeps the column at 60.48 um and searches the partition's
shape instead: every core height on the row pair grid, the width on the
placement grid that holds the 54% core area, and the top's die on its own
grid with the partitions placed as ``flow/bpu/macros.tcl`` places them. The
plain channels are held between 10 and 12 um. Of the shapes within 0.01% of
3:2, the widest partition is kept, since it leaves most room beside the SRAM
columns::

    bpu_part: die 149.472 x 113.940 um, core 148.608 x 112.860 um, utilization 53.9%
    bpu_part: gives a top die of 360.288 x 240.256 um (ratio 1.4996), plain channels 11.256 um

The macro placer puts the northern partitions 0.24 um lower than the script
assumes (y 125.520 instead of 125.760, still a multiple of the M4 pitch), so
the plain channels are 11.016 um as placed (top-10's floorplan log).

The partition was then rebuilt through its full flow (``make part-place
part-final part-views``, 4 threads to placement and 8 after) with the clock
port buffered at its pin and the 75 ps clock-path limit in its SDC, and
signed off (``make signoff-part``).

Results
-------

==============================  ==================  ==================
Figure                          part-signoff-2      part-signoff-3
==============================  ==================  ==================
Die                             150.768 x 112.860   149.472 x 113.940
Die area                        17,016 um2          17,031 um2
Verdict                         PASS (27 checks)    PASS (28 checks)
Setup slack, SS                 +134.0 ps           +163.8 ps
Hold slack, FF                  +6.0 ps             +6.2 ps
Clock slew at typical           27.8 ps             40.5 ps
Clock skew, port skew           50, 38 ps           55, 12 ps
Clock latency                   253 ps              231 ps
Power (typical, workload)       16.2 mW             16.2 mW
Static IR drop                  0.36%               0.37%
Cells placed                    19,409              19,313
Wire length                     135,587 um          135,369 um
Router markers                  0                   0
==============================  ==================  ==================

The clock slew figure rose from 27.8 to 40.5 ps. Its cause was not traced;
it stays under sign-off's 60 ps at the typical corner, and the project's
clock-path check on this partition runs with the top (``make check-layout``). The views record a mean clock insertion of 240.4 ps at
the slow corner (``bpu_part_clock.mk``), measured with the top's ICGx4
driving the pin.

Not checked here: the project's layout targets, scan shift and flat timing
with the new top, which need the routed top.
