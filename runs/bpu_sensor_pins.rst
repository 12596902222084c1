Sensor pin access on the top
============================

The sensor ``u_sensor`` is a black box with 26 signal pins on M6 along its
west edge, 0.576 um (nine tracks) apart, each in a cut-out of its M6
obstruction. Its abstract is ``views/droop_thermal_sensor.lef``. The detailed
route of the top in top-9 ended after its 15 iterations with one marker, in
``reports/asap7/bpu/base/5_route_drc.rpt``::

    violation type: Metal Spacing
        srcs: inst:u_sensor net:sensor_data\[15\]
        bbox = (176.4400, 117.4720) - (176.7470, 117.5040) on Layer M6

The sensor stood at (176.44, 110.848) um, so the marker lies at 6.624 to
6.656 um in the sensor's own frame, inside the cut-out of ``data[10]`` and
not at the pin of ``data[15]`` (9.408 to 9.440 um). At iteration 5 the same
net had a marker in the cut-out of ``clk``.

Cause
-----

The wire of ``sensor_data[15]`` in ``5_route.odb`` (read with the wire
decoder of ``odb``), in the sensor's frame:

#. M6 east at y = 9.680 to x = -1.576, then M7 south to y = 6.608.
#. M6 east at y = 6.608 into the cut-out of ``data[10]``, to x = 0.280.
#. M7 north over the sensor at x = 0.280 to y = 9.424, and a V67 via down
   onto the pin.

The M6 wire in step 2 is on the track next to ``data[10]``'s pin, 0.032 um
from the obstruction. The obstruction is wider than 0.032 um, so the tech
LEF's spacing table asks for 0.072 um (and ``USEMINSPACING OBS OFF`` makes
the router count the obstruction's real width).

Two things led the router there:

- The die grid's M6 VDD strap (0.288 um wide) covers the track of
  ``data[15]`` (y = 9.245 to 9.533) and ends 0.104 um in front of the
  sensor. It runs that far because the die grid's M7 VDD stripe at x = -0.392
  to 0.152 overlapped the sensor's west edge. The pin could not be met on M6
  from the west.
- The abstract obstructed M7 only from x = 0.416, which left one M7 track
  (x = 0.280) over the sensor between that stripe and the obstruction. In
  the routing case below, pin access finds 104 V67 access points on the
  sensor's 26 pins, and the top's route log also gives 104
  (``#macroValidViaAp``). From that track the router could come back down
  to M6 only inside another pin's cut-out, and every spare track of a
  cut-out lies 0.032 um from the obstruction.

``trim[6]``, which sits between a VSS and a VDD strap, took the same M7 track
but left the sensor to the north and is clean. ``data[5]`` and ``data[14]``,
under VSS straps that end 0.936 um in front of the sensor, were met on M6
after an M7 step west of the sensor.

Fix
---

The abstract now follows the floorplan's rule that the sensor blocks M5 to
M7:

- M7 is obstructed over the whole block except the VDD and VSS stripes (the
  first obstruction starts at x = 0 in place of 0.416).
- Each M6 cut-out is 0.176 um high, 0.072 um above and below the pin's own
  track. Only that track reaches a pin, and a route can enter a cut-out only
  on M6 from the west.

Pin names, directions, the 10 x 16 um size, the pin positions and the supply
stripes are unchanged. Pin access now finds 130 planar access points and no
via access point on the sensor.

The abstract alone does not keep the die grid's M6 straps away from the pins.
In the routing case at top-9's outline, the new M7 obstruction makes the grid
generator drop the overlapping M7 VDD stripe near the sensor, and the M6 VDD
straps then end 2.656 um in front of it. At another outline a stripe can
stand just west of the sensor, and a pin under its strap then has no way in.
The sensor's power grid therefore also needs a 1 um halo on its west side,
in ``flow/bpu/pdn.tcl``::

    define_pdn_grid -name sensor -voltage_domains CORE -macro -cells {droop_thermal_sensor} \
      -orient {R0} -halo {1.0 0 0 0}

That line is not yet in ``flow/bpu/pdn.tcl``.

Routing case
------------

The fix was tried on a small case in ``build/h_sensor`` (``make_def.py``,
``route_case.tcl``, ``route_sweep.sh``). The case is a 64.8 um square die
that holds the sensor and 26 nets, each from a sensor pin to an M6 pin at
the same y on the die's west edge. The case uses the platform's tech LEF, the
die grid of ``flow/bpu/pdn.tcl`` without the rails and the partition and SRAM
grids, and ``flow/bpu/halo.tcl``. It is then routed with ``global_route`` and
``detailed_route`` on M2 to M7, with 15 iterations and 4 threads. The sensor
stands at (46.84, 24.448) um, which puts the tracks and the grid's straps
where they were in top-9 (offsets of 129.6 and 86.4 um are whole periods of
both). The shifts in the table move the sensor from there.

========  ============  ==================  ===============================================
Abstract  West halo     Shift (x, y) um     Markers after 15 iterations
========  ============  ==================  ===============================================
old       0             (0, 0)              1, ``n_data_15`` in ``data[11]``'s cut-out
new       0             (0, 0)              0
old       0             (0.3, 0)            1, ``n_data_15`` in ``data[13]``'s cut-out
new       0             (0.3, 0)            2, ``n_data_15`` short and ``n_trim_6``
                                            spacing to the M6 VDD strap
new       1.0 um        (0, 0), (0.3, 0),   0 in each of the 7 runs
                        (-0.3, 0),
                        (1.2, 0),
                        (0.3, 0.192),
                        (0.8, 0.32),
                        (1.2, 0.384)
old       1.0 um        (0, 0), (0.3, 0)    0 in both
========  ============  ==================  ===============================================

With the old abstract, the case repeats the top's marker by the same path
(M7 down the free track at x = 0.280 into a neighbour's cut-out). With the new
abstract, each of the 26 nets ends on its own pin's track from the west. A
0.3 um shift puts the die grid's M7 VDD stripe 0.148 um west of the sensor,
and with the new abstract and no halo two pins can no longer be reached. With
the halo, every run was clean.

Not run
-------

The top was not routed again (a full route takes over an hour), so the
top-9 figures above are the only ones from the top. The sign-off, the
layout checks and the supply drop at the sensor were not run with the new
abstract. At top-9's outline the grid generator removes the M7 VDD stripe
that crossed the sensor's west edge, from 1.3 um below the sensor to 4.0 um
above it (in the routing case). The M8 and M9 mesh over the sensor is
unchanged.
