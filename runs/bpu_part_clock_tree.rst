Partition clock tree and SRAM clocks
====================================

The partition's ten SRAMs are clocked through their own clock gates
(``u_sram.u_gate.u_cell``, one ICG an SRAM). The tree was built from the placed
database at 1.25 ns (``make -f flow/route.mk part-cts``) with clock wires
estimated on M5, LVT clock buffers (BUFx4, BUFx8, BUFx12f), clusters of 16
sinks within 30 um, and timing repair after the constraints were read again
with the tree built. Figures are from ``part-route-report`` on the stage's
database: setup at the slow corner, hold at both corners, and the worst slew
on the loads of any clock driver at the slow corner.

Clock gates far from their SRAMs
--------------------------------

Placement had left four gates up to 45 um from their SRAM's clock pin, in the
channel on the far side of the pair. The first tree ended with::

    clock slew round 1: worst 400.6 ps, 13 drivers upsized
    clock slew round 3: worst 163.5 ps, 10 drivers upsized

The SRAM clock pin is 25 fF, and even ICGx5 gives about 65 ps of slew at the
slow corner into that load. The gates are now moved beside the clock pin in
the channel that the pin faces, swapped to ICGx2 in LVT, and each SRAM clock
pin gets a BUFx8 of its own at the pin after the tree is built.

Macro tree or register tree
---------------------------

The tree builder put the ten gates on a macro tree of their own (``Clock net
"clk" for macros has 10 sinks``), two buffers deep against four or five for the
1,756 flops. Hanging the gates on the nearest leaf of the register tree after
the tree was built (they were disconnected before it) clocked the SRAMs about
45 ps after the flops. Hold repair at the SRAM inputs, which need 50 ps of hold,
then failed::

    [INFO RSZ-0046] Found 2975 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3782 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold before repair was -105 ps at
``u_tagged.g_bank[1].u_sram.u_ram/addr_in[2]``. The macro tree was kept. Its
last net spans 100 um to five gates, and had 68 ps of slew at the slow corner
even with BUFx16f, so each gate now has a BUFx4 at its clock pin. That moves the
SRAMs from 45 ps to 15 to 25 ps ahead of the flops' mean arrival.

Results
-------

============================  ==================  ==================  ==================
After the tree                Macro tree, stock   Register tree       Macro tree, kept
============================  ==================  ==================  ==================
Setup slack (slow)            +103.3 ps           not reached         +128.8 ps
TNS                           0                   not reached         0
Hold slack (fast, slow)       +19.2, +46.4 ps     -105 ps, failed     +18.3, +46.4 ps
Hold buffers                  2,411               over 3,782          3,236
SRAM clock to flop mean       -54 to -41 ps       about +45 ps        -26 to -14 ps
Worst clock slew (slow)       68.3 ps             50.7 ps             52.4 ps
Cells                         18,433                                  19,268
Cell area                     2,204 um2                               2,265 um2
============================  ==================  ==================  ==================

"Kept" is the macro tree with a buffer at each gate.

Hold slack includes the SDC's 10 ps uncertainty and the flow's 20 ps margin.
Of the 3,236 hold buffers, 1,671 drive a scan flop's SI pin, where QN feeds the
next flop directly, and 426 an SRAM write data pin. The flow's 20 ps hold
margin can't be lowered to save them, since sign-off read only +6.5 ps of hold
on the routed partition.

Sign-off on the routed partition passed its clock checks with the kept tree:
26.8 ps of clock-pin slew at typical, 50 ps of skew and 38 ps of port skew.
