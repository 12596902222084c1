Top global route: the strips beside the chooser
===============================================

The first global route of the placed top (top-4) was stopped by hand with
overflow. It was run again for eight rip-up passes (``TRIAL_ITERATIONS=8``)
to see where the overflow lay::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              385680        103679           26.88%             1 /  0 /  3
    M3              486698        202757           41.66%             0 /  7 / 436
    M5              390430        138026           35.35%             0 /  6 / 469
    M7              279182         86528           30.99%             0 /  4 / 235
    Total          2186781        657788           30.08%             4 / 17 / 1161

All 749 congested tiles were vertical, inside the column between y = 60 and
90 um, beside the chooser (y = 37.1 to 83.9 um) and along its top edge. None
lay at the sensor row. The chooser is 33.25 um wide in a 54.4 um column, so
it leaves a strip of 10.6 um on each side, and all 523 of its pins are on M4
on its west edge. The guides (``flow/common/route_demand.py``) showed 513
nets crossing y = 83 um in the west strip and 498 in the east one, against
about 490 usable tracks on M3, M5 and M7 in each. Among them were 82 and 94
result nets of the southern partitions. The partition shared its pin edge by
pin count, so the results took 40 um of it, and the pin placer put them 29
to 40 um from the end nearest the die centre. At the top that is y = 73 to
85 um, level with the chooser's top edge, and their wires to the merge
logic had to pass beside it.

Changes
-------

First, the partition keeps its results within the last 16 um of its pin edge
(``flow/bpu_part/pins.tcl``), which puts them at y = 99 to 111 um (south)
and 126 to 138 um (north), beside the merge logic around the sensor. The
partition's own trial route stayed clean (0 overflow, M3 at 23%), and its
placed slack went from +187.3 to +128.4 ps.

With that, and with the rewind fix in the RTL (top-6), 3 rip-up passes left
2,419 overflow on 1,681 tiles, all still at y = 60 to 90 um, now also over
the chooser on M7. The strips were over their usable tracks:

.. list-table:: Wires crossing a row in each strip against usable tracks (M3, M5, M7), top-6
   :header-rows: 1

   * - y (um)
     - West strip
     - Over the chooser (M5, M7)
     - East strip
   * - 70
     - 528 / 492
     - 571 / 860
     - 505 / 493
   * - 75
     - 506 / 492
     - 568 / 860
     - 488 / 493
   * - 83
     - 535 / 492
     - 588 / 860
     - 486 / 493

Usable tracks are the strip's width over the pitch, less the router's own
reduction for the grid and blockages (26% on M3 and M5, 32% on M7). At 90%
use a strip needs 535 / 0.9 = 594 tracks, 12.8 um, so each strip is 2.2 um
short. Second, the column was made 6 um wider than the partition's shape
assumes (``TOP_COLUMN_WIDTH`` in ``flow/common/outline.py``), giving strips
of 13.6 um. The die is then 362.880 x 237.696 um, a ratio of 1.527 against
the 3:2 outline (1.501 before). The partitions, their orientations and the
plain channels are unchanged.

The widened top (top-7) was placed and routed globally with the full 50
passes. The overflow was gone after two of them::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 2/50
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              425929        107345           25.20%             0 /  0 /  0
    M3              538127        189258           35.17%             0 /  0 /  0
    M4              407131         79672           19.57%             0 /  0 /  0
    M5              426282        131676           30.89%             0 /  0 /  0
    M6              299623         46008           15.36%             0 /  0 /  0
    M7              300527         64067           21.32%             0 /  0 /  0
    Total          2397619        618026           25.78%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 415007 um

Beside the chooser the strips now carry 586, 569 and 532 wires (west, at
y = 70, 75 and 83 um) and 521, 478 and 487 (east) on 633 usable tracks
each, at most 93%.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Column (um)
     - Die ratio
     - Overflow
     - Wire length (um)
     - Placed WNS (ps)
   * - top-4, results beside the chooser
     - 54.432
     - 1.505
     - 1,161 after 8 passes
     - 441,669
     - -13.3
   * - top-6, results at the centre end, rewind fix
     - 54.432
     - 1.501
     - 2,419 after 3 passes
     - 449,098
     - +43.9
   * - top-7, column 6 um wider
     - 60.480
     - 1.527
     - 0 after 2 passes
     - 415,007
     - +21.1

Sensor row
----------

At the sensor row (y = 118.848 um, the die centre) the halo takes 16 um of
M3 and the sensor 10 um of M5 and M7 out of the column. The vertical wires
crossing that row:

.. list-table:: Wires crossing the sensor row against tracks left by the sensor and its halo
   :header-rows: 1

   * - Run
     - M3
     - M5
     - M7
     - All
     - Share of usable tracks
   * - top-4
     - 789 / 1067
     - 450 / 925
     - 171 / 694
     - 1410 / 2686
     - 73%
   * - top-6
     - 665 / 1067
     - 513 / 925
     - 216 / 694
     - 1394 / 2686
     - 72%
   * - top-7
     - 722 / 1235
     - 434 / 1051
     - 160 / 788
     - 1316 / 3074
     - 59%

The sensor row had no congested tile in any run. The usable share counts
the router's reduction as above (1,943 usable tracks before the widening,
against the 1,950 of the plan). ``runs/bpu_congestion_before.png`` (top-6)
and ``runs/bpu_congestion_after.png`` (top-7) map each 0.57 um tile's
vertical wires on M3, M5 and M7 against its nominal tracks (37): green is
empty, yellow half and red full. ``make top-grt`` writes the map and the
table of rows.

``runs/bpu_placed.png`` shows top-7 as placed and ``runs/bpu_part_placed.png``
part-3. Both now draw the standard cells as their density in square bins of
1/160 of the die's longer side, in five shades from under 20% (light) to over
80% (dark red), with the macros in blue.

The 3:2 outline can't hold this column with the partition's present shape,
and the partition's SRAM columns allow it at most 2.6 um less width, so a
taller and narrower partition can't return all of the 6 um. The die ratio
therefore stays at 1.527 (pending row ``outline_ratio``). Two ways lead back
to 3:2: fewer wires north and south past the chooser, so that the column can
narrow again, or a partition reshaped at the same core area so that the die
comes out 3:2 around the wider column, with the plain channels still at most
12 um.

Not checked: routing with a clock tree and after timing repair, and
detailed routing. The top-5 run (old RTL on the new partition views) is
left out of the table: its placement ran to -566 ps and its route was about
40% longer (609,686 um), and the cause was not found before the rewind fix
replaced it.
