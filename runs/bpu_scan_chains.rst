Top scan chains spread over every clk chain (top-10)
====================================================

The top's chains 16 to 18 held 1,231, 1,231 and 1,229 of its ``clk`` flops
beside sixteen partition chains of 439, so every pattern shifted 1,231
cycles. The scan ports stay as they are.

Change
------

``flow/scan/stitch_chains.tcl`` now finds the chains whose ``scan_in`` port
reaches a partition's scan pin (through port and repair buffers), sizes
every ``clk`` chain to a common length, and puts a segment of top flops in
front of each partition chain. Each partition gets the 500 top flops nearest
its scan pins, serpentine-ordered by placement as before, and chains 16 to
18 take the rest. All 16 partition chains start and end on rising-edge
flops, and every top ``clk`` flop is rising-edge, so a front segment keeps
the rule that falling-edge flops come first, and each chain still ends
inside the partition, never on a synchronizer. ``SCAN_MACRO_CHAIN_LENGTH``
in ``flow/bpu/config.mk`` gives the partition's chain length.

From the placement log of a trial top on top-9's synthesis::

    scan chain 0 on clk: 125 flops before u_part0 scan_in[0], 564 with its 439
    ...
    scan chain 16 on clk: 564 flops
    scan chain 17 on clk: 564 flops
    scan chain 18 on clk: 563 flops
    scan chains on clk: 19, longest 564 flops, mean 563.9
    scan chain 19 on sensor_clk: 34 flops

``scripts/scan_shift.py`` passed on that placed netlist (20 chains, 34 to 564
flops, each shown with its makeup), and now fails a clock whose longest chain
is more than 10% above its mean. Its selftest catches the new fault (flops
moved from one chain to another) with the three old ones. Total scan wire
(Manhattan estimate) is 12,947 um against 12,497 um before. The 16 new links
from a top flop to a partition's scan pin need hold delay at the fast corner
(the pin asks 68 to 74 ps); the top's hold repair after the clock tree
handles them.

Hold buffers on the partition's scan inputs
-------------------------------------------

On top-9's routed partition at the fast corner, 2,015 of 3,371 hold buffers
sit on scan-input paths, and 1,674 of the 1,756 scan inputs have at least
one. Ordering the chains by clock-tree leaf would not remove them: 992 links
already join two flops on the same leaf net, and 96.5% of those carry hold
buffers, against 93.8% of the links across leaves. Without the buffers, a
same-leaf link keeps a median hold slack of 13.9 ps (across leaves 9.9 ps)
against the flow's 20 ps repair target. That gap is the flop's
clock-to-output (about 18 ps) less the scan input's hold time (5.7 ps) and
the 10 ps hold uncertainty, not skew. Only a lower repair target on
shift-only paths would free them, and the partition keeps its target.

Not checked here: shift on the routed top (``make check-scan`` after the
top's route).
