Top power grid for the new outline
==================================

The last sign-off of the routed top (top-9, die 362.880 x 237.696 um) gave a
static drop of 2.28% on VDD and 2.05% on VSS against the top's limit of 1.5%
a rail. The worst points were over ``u_part3`` and ``u_part1`` at
(287.1, 58.0) and (287.1, 179.2) um. The grid in ``flow/bpu/pdn.tcl`` and the
bumps of ``scripts/bump_plan.py`` were redrawn for the new die of
360.288 x 240.256 um. The derivation is in ``doc/plan.rst`` (Power grid).

Cause
-----

Sign-off's IR solver draws a partition's current at the middle of each of
its M6 pin straps. In top-9's ``ir/VDD.current.csv`` every M6 segment of
``u_part3`` carries current towards x = 287.064 um, the partition's centre,
and the voltage file reports the partition there. About 23 mA a rail thus
leave the top's grid on one line of 21 points a partition. The old grid met
that line badly. Its nearest M7 straps stood about 3 um away, its M8 and M9
straps were 1.6 um wide every 21.6 um a net, and the nearest bump columns
were 15 to 28 um from the line.

The drop was split by the section of the path, making the sections above
each one ideal in turn, with the kit's resistances as sign-off sets them:

=============================================  ==========
Section (VDD, at ``u_part3``)                  Share
=============================================  ==========
M9 from the bump feed points                   0.85%
M8 and V8                                      0.61%
V7                                             0.03%
M7                                             0.25%
V6 at the partition's pins                     0.12%
M6 pin strap to the partition's centre line    0.43%
Total                                          2.28%
=============================================  ==========

Method
------

All runs are in ``build/h_pdn``. ``ir.tcl`` reads a database, builds a grid
script if given, sets the kit's layer and cut resistances, sets each
instance's power, turns the supply net's pins into wires and the bump feed
points of a TOML file into the net's pin, and runs ``analyze_power_grid``.
On top-9's routed database with sign-off's instance powers it gave 2.278%
at ``u_part3``, equal to sign-off. On top-9's floorplan with the old grid,
with each partition at 16.19 mW, the SRAMs at 1.2 and 2.62 mW, the sensor at
0.4 mW and the top's other 9.67 mW spread evenly over the placed tap and
endcap cells, it gave 2.280%. That model was then used on floorplans of the
new die.

The new die's floorplan was run with ORFS to the tap cells and the grid
(``do-2_1_floorplan`` to ``do-2_4_floorplan_pdn``) from top-9's synthesis,
with ``outline.mk`` written by hand, in three folders:

- ``orfs_new`` with a resized copy of top-9's partition LEF
  (``build/h_pdn/views``): 149.472 x 113.940 um, signal pins moved to the new
  east edge, and 21 VDD and 21 VSS M6 pin straps from x = 0.432 to
  149.040 um, which are exactly the rebuilt partition's supply pins. This
  copy left the partition's top 1.08 um without obstructions. The reverted
  grids below were built on its tap cell database, and it was then placed
  (``do-3_1_place_gp_skip_io`` to ``do-3_5_place_dp``).
- ``orfs_fix`` with the copy's obstructions over the full height. It gave
  the same drops as ``orfs_new`` within 0.002%.
- ``orfs_real`` with the rebuilt partition's views
  (``build/flow_route/bpu_part/views``).

The placed database was analysed with each cell at its power in top-9's
sign-off where the instance names match (77.58 of 79.85 mW), and with the
evenly spread model.

Results
-------

Worst drop at the partitions' pins on the new die:

==========================================================  =======  =======
Grid                                                        VDD      VSS
==========================================================  =======  =======
Old grid and old bump rule                                  2.05%    2.07%
New grid                                                    0.64%    0.66%
New grid, M8 and M9 back to 1.6 um every 21.6 um            1.45%
New grid, no M7 of the partitions' own                      1.14%
New grid, partitions' M7 pairs every 10.8 um                0.72%
New grid, bump columns on the die's centre line             0.81%
New grid, partitions at 19.43 mW (20% more)                 0.77%    0.79%
New grid, rebuilt partition's view                          0.65%    0.66%
New grid, rebuilt view, partitions at 19.43 mW              0.78%    0.79%
New grid, placed, top-9's cell powers by name               0.64%    0.66%
New grid, placed, cell power spread evenly                  0.64%    0.66%
==========================================================  =======  =======

With the new grid the column's cells drop 0.61% and 0.63% (VDD, VSS) in the
floorplan model and 0.47% and 0.43% in the placed database with top-9's
cell powers. The sensor's pins drop 0.33% and 0.34%, and 0.32% and 0.33%
placed. The split of the new grid's VDD drop is 0.31% in M9, 0.10% in M8
and V8, 0.01% in V7, 0.06% in M7, 0.16% in V6 and under 0.01% in M6.

The same grid script on top-9's floorplan, with the bumps that
``scripts/bump_plan.py`` gives for that die, read 0.63% and 0.77% against
2.28% with the old grid. The grid finds the partitions' pin centre line and
the die centre by query, so it does not rest on the new outline's numbers.

Earlier trials on the way to this grid (``build/h_pdn/trials``) also set V6
on a 0.08 um pitch both ways, 21 to 28 cuts a crossing instead of 6. That
took 0.07 to 0.09% off VDD, and was not kept, since that pitch has not been
through the deck.

The grid built with ``flow/bpu/pdn.tcl`` in the ORFS floorplan stage without
errors, on both partition views. pdngen warns 28 times (each printed twice)
that it put no V6 via where the die grid's M7 straps in the west and east
channels start, 0.072 um above the south partitions' top edge. They overlap
the die grid's M6 VSS strap along that edge by only 0.02 um there, and the
strap is joined by the partitions' own M7 straps. The old grid gave no such
warning, since its M7 straps ran on over the partitions.

Not run
-------

Sign-off was not run on the new grid, and nothing was routed or timed. The
figures above are estimates from a floorplan and a placement whose cell
powers are top-9's or spread evenly. On top-9 the floorplan model read the
cells 0.1% lower than sign-off (1.37% against 1.48%), and the partitions
within 0.01%. The KLayout deck was not run on the new grid. Its vias use the
cut pitches that passed the deck in top-9 (V6 0.34 x 0.08 um, V8 0.114 um),
and the M8 and M9 straps keep top-9's 1.6 um width, now 1.1 um apart on M8
(the tech LEF asks for 1.0 um beside straps that wide). The partitions'
power was taken from top-9, not from the rebuilt partition.
