Mirrored partitions and their pin layers
========================================

The first top floorplan stopped while placing the south-west partition (MX)::

    [INFO MPL-0035] Macro u_part0 placed. ... Orientation R0
    [INFO MPL-0035] Macro u_part1 placed. ... Orientation MY
    [ERROR MPL-0005] Couldn't align pin u_part2/update_tag_set[8] from the RightWayOnGridOnly layer M6 with the track-grid.

The partition's pins were on M4 and M6, each on its own tracks (M4 at 0.012 um
plus multiples of 0.048 um, M6 at 0.016 um plus multiples of 0.064 um). A copy
mirrored in y puts a pin at y0 + H - y, so M4 needs y0 + H = 0.024 (mod 0.048)
and M6 needs y0 + H = 0.032 (mod 0.064). No y0 meets both, because 6b - 8a = 1
has no integer solution.

Fix: every partition pin is on M4 (``flow/bpu_part/pins.tcl``), and the top
places upright copies on a multiple of 0.048 um and mirrored copies 0.024 um
off it (``flow/bpu/macros.tcl``). The 343 pins use about one M4 track in six on
the 112 um edge.
