Partition pin channels at global route
======================================

The partition's SRAMs stand in five back-to-back pairs, each pair edge facing a
channel. The channels were sized from the pins that face them: 139 signal pins
an SRAM, against 24 usable vertical tracks per micron on M3 and M5, plus 2 um of
halo. That gives 7.776 um for the west channel (one SRAM) and 13.608 um between
pairs (two SRAMs). The outline came out at 151.200 x 112.860 um (core 150.336 x
111.780 um) at 54% of the core, shaped so that the top is 3:2 with a 55 um
column and 12 um plain channels.

The first placed database (``make part-place``, pins on M4 and M6) was routed
globally without a clock tree by ``make part-grt``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              266114         58737           22.07%             0 /  0 /  0
    M3              344526         79661           23.12%             0 /  0 /  0
    M4              264205         36630           13.86%             0 /  0 /  0
    M5              328965         16602            5.05%             0 /  0 /  0
    M6              275616         31015           11.25%             0 /  0 /  0
    Total          1479426        222645           15.05%             0 /  0 /  0
    trial route of bpu_part 3_place: 0 congested tiles

The channels carry their pins with no overflow, so the flow went on to the
abstract. Usage is low enough that the channels could be narrower, but the
outline is fixed by the 54% starting utilization, not by the channels.

Not checked: the route with a clock tree and after timing repair, and detailed
routing of the channel mouths.
