# Manning-BPU

Manning-BPU is the branch direction predictor of a client CPU core: a TAGE
predictor with four tagged tables and a bimodal base, a hashed perceptron of 32
weight tables, and a small perceptron chooser between them. It predicts all
eight slots of a 32-byte fetch block in every cycle, five cycles after the
request, and trains its 43 SRAMs in the cycles that lookups leave idle. It is
built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C) from four
copies of one hardened partition (`bpu_part`) in the corners of the die and a
top level (`bpu`) in the column between them, with the analog team's droop and
thermal sensor at the centre.

![Top level after placement](runs/bpu_placed.png)

The design is **not signed off**. The partition `bpu_part` is routed to GDS
and its full `signoff run` gives SIGNOFF PASS. The top has its clock tree and
global route; its detailed routing, GDS and full sign-off run are still to
come, and so are the project's own checks that need the routed top.

## Targets and results

Figures come from the runs recorded in `runs/` on the flow of commit
`5d238fc` (RTL frozen at `31c9424`): partition run part-4 and its sign-off
part-signoff-2 (`runs/bpu_part_signoff.rst`, `runs/signoff.csv`), and top run
top-8 up to global routing (`runs/bpu_top_routed.rst`). SRAM-based figures are
estimates, because the SRAMs have only abstract and typical-only timing
views; so are figures that rest on the sensor's views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Prediction latency | at most 6 cycles | 5 cycles | bench, every run |
| Requests accepted back to back | 100% | 100% | bench `workload` |
| Updates refused at 3 requests in 4 cycles, 1 update in 10 | 0 | 0 | bench `workload` |
| Partition sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | PASS: setup +134.0 ps (SS), hold +6.0 ps (FF), clock slew 27.8 ps (TT), skew 50 ps, port skew 38 ps | part-signoff-2 |
| Partition static IR drop | 0.5% share of 2% | 0.36% | part-signoff-2 |
| Partition power on the workload, SRAMs at 1.2 mW | | 16.2 mW (SRAMs 12.19 mW) | part-signoff-2 |
| Partition scan shift (own check) | every chain shifts | PASS: 4 chains of 439 flops | `make check-scan` on part-signoff-2 |
| Partition utilization, SLVT share (own check) | 54% start; 25% | 53.8% start, 55.5% final; 17.0% SLVT | `make check-layout` on part-signoff-2 |
| Partition clock insertion and skew (own check) | none stated | SS 229 to 284 ps, skew 54 ps; FF skew 33 ps | `make check-layout` |
| No control output unknown after reset (own check, RTL) | none unknown | PASS: 4 outputs known from cycle 2 | `make check-x-reset` |
| Top clock tree | slew 60 ps at TT | 174 ps at SS on one upper net of the update clock (flow estimate) | top-8 |
| Top global route overflow | 0 | 0, with 2,105 hold cells | top-8 |
| Top setup and hold at global route (flow estimate) | met | setup -62.8 ps, hold -13.0 ps (FF), not repaired | top-8 |
| Top routed, its sign-off, flat timing, idle power ratio, sensor halo and IR | | not run yet | |
| Die outline | 3:2 | 362.880 x 237.696 um (86,255 um2), 1.527 (open) | `doc/plan.rst` |
| Cells as placed | about 103,000 | 92,936 (4 x 15,864 + 29,480) | part-4, top-8 |
| SRAMs | 43 | 43 | RTL |
| RTL line and branch coverage | 90% | sign-off coverage check passes (99.2% and 99.1% measured earlier) | part-signoff-2 |
| Mutants caught | 85% and 70% | sign-off mutants check passes; survivors in `doc/verification.rst` | part-signoff-2 |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`) and the plan (`doc/plan.rst`), with
  the review findings DR-1 to DR-15 (`doc/design_review.rst`).
- The RTL of both levels at full size, frozen at commit `31c9424`, with the
  die outline that it gives in `doc/plan.rst`.
- The reference model, and a bench that checks every prediction and ready
  output against the model in every cycle.
- The partition: placed, clock tree, routed, GDS, views per corner from the
  routed layout, and SIGNOFF PASS in a full `signoff run` (recorded).
- The bump plan (`doc/integration.rst`, `signoff/bpu_bumps.toml`) and the
  SRAM and sensor power that sign-off counts (1.2, 2.5 and 0.4 mW).
- The project's own checks, each seen to fail on its bad input: scan shift,
  X after reset, flat timing, idle power and layout targets
  (`doc/verification.rst`, section Project checks).
- `make ci` (20 minutes from a clean clone), with early sign-off of both
  levels and the floorplan and scan target check.

Open:
- The top's detailed routing, GDS, a timing ECO on its routed database and
  its full `signoff run`. A first ECO script (repair on the routed database,
  then an incremental detailed route) was tried on the routed partition and
  dropped: the router reported 196,168 markers in its first pass. Detailed routing keeps 72 markers at the south pins
  after 15 iterations (the same in two runs), and the router is limited to
  15 iterations; the second run was still finishing when this commit was
  made, so there is no top GDS yet.
- At the top, setup (-62.8 ps) and hold (-13.0 ps) at global route, and 174 ps
  of clock slew on one upper net of the update clock's tree.
- Found by sign-off checks on the globally routed top: 30 cells in the row just
  above the sensor's halo have no supply connection, and the top was placed on
  the placed partition's LEF while sign-off reads the routed one's (the top is
  to be placed again on the routed views). Crossings and the unread PC bits
  are listed in `signoff/bpu.toml`, and crossings passes there.
- Flat timing, idle power, the sensor halo and the sensor-pin IR, which need
  the routed top.
- SRAM clocks hang on the tree builder's macro tree with a buffer at each
  pin, not on the register tree (reason in `doc/plan.rst`).
- The die is 1.527 wide for 1 high against the 3:2 outline, because the
  column was widened by 6 um for the wires beside the chooser SRAM
  (`signoff/pending`, row `outline_ratio`).
- A bench at 6 and 10 weight tables: only elaboration is checked there
  (`scripts/elaborate_sizes.py`), because the vectors are generated for 8.

## Building and testing

You need the machine's `signoff` command (the project's sign-off), ORFS in
`$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and
Python 3.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, `signoff run signoff/bpu.toml --only lock,design,bench,mutants`, the
partition through global placement with its constraint and supply checks, the
early sign-off of both levels, and the floorplan and scan target checks.

Other targets:

| Command | What it does |
|---|---|
| `python3 model/make_vectors.py` | Regenerates the bench vectors in `tests/cases/` from the reference model |
| `make part-place`, `make top-place` | Synthesis, floorplan and placement of a level |
| `make part-final` (after `make part-place`) | Clock tree, routing and GDS of the partition, in `build/flow_route` |
| `make part-views` | The routed partition's LEF and Liberty views, one corner a session |
| `make top-final` (after `make top-place` and `make part-views`) | Clock tree, routing and GDS of the top |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` of each (recorded in `runs/signoff.csv`), and every project check; takes hours |
| `make signoff-part`, `make signoff-top` | The full sign-off run of one level on the routed layout |
| `make check-scan`, `check-x-reset`, `check-flat-timing`, `check-idle-power`, `check-layout` | One project check |
| `make part-grt`, `make top-grt` | Trial global route of a placed level |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `views/` | Models of the SRAMs, and the sensor's LEF, Liberty and model |
| `model/` | The reference model and the vector generator |
| `tb/`, `tests/cases/` | The testbench and its generated vectors |
| `constraints/` | SDC of each level and mode |
| `flow/` | Flow settings and Tcl, per level |
| `signoff/` | Sign-off configurations and locked limits |
| `doc/` | Specification, plan, review, verification and integration notes |
| `runs/` | The table of runs, their records and layout pictures |
