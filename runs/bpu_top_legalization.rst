Top placement: repeaters in the plain channels and endcaps in the sensor halo
============================================================================

The first top placement stopped at detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 60 instances:
    [INFO DPL-0035]  wire6025
    [INFO DPL-0035]  wire6021

Repair had put repeaters (``wire*``) on the sensor and test wires that cross the
plain channels between the partitions, and both channels carried hard placement
blockages. The nearest legal rows lay up to 150 um away, beyond the legalizer's
reach of 500 sites. The channel blockages were made soft (``flow/bpu/macros.tcl``),
so that global placement still keeps logic out while repeaters can be legalized.

The second run stopped at the placement check::

    [WARNING DPL-0004] Placed in rows check failed (144).
     PHY_EDGE_ROW_404_2_Right_2184
     TAP_TAPCELL_ROW_398_2_2797
    [ERROR DPL-0033] detailed placement checks failed.

The rows around the sensor were cut with the 1 um macro halo, so the endcaps at
the cut ends stood inside the sensor's 3 um hard blockage. The top now cuts rows
3 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y`` in
``flow/bpu/config.mk``), which leaves the halo without rows, and the blockage
stays as the written keep-out. The cost is 2 um more of lost rows on each side
of the column's SRAMs and along the partitions' edges.
