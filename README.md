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

The design is **not signed off**. Both levels are placed at the real clock and
the partition is routed to GDS; the top's clock tree and routing, and the full
sign-off runs of both levels, are still to come.

## Targets and results

Figures come from the runs recorded in `runs/` as of commit `ee7f307`: partition run part-3 and top run top-7 placed on RTL commit `31c9424`, and the routed partition (part-signoff-1) from part-3's placement. SRAM-based
figures are estimates, because the SRAMs have only abstract and typical-only
timing views; so are figures that rest on the sensor's views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Prediction latency | at most 6 cycles | 5 cycles | bench, every run |
| Requests accepted back to back | 100% | 100% | bench `workload` |
| Updates refused at 3 requests in 4 cycles, 1 update in 10 | 0 | 0 | bench `workload` |
| Core clock, partition placed (SS, 5% OCV, 38 ps uncertainty, ideal clock) | 1.25 ns | WNS +128 ps (estimate) | `runs/bpu_top_rewind.rst` |
| Core clock, top placed (same conditions) | 1.25 ns | WNS +21 ps (estimate) | `runs/bpu_top_congestion.rst` |
| Top global route overflow | 0 | 0; sensor row at 59% of its tracks | `runs/bpu_top_congestion.rst` |
| Die outline | 3:2 | 362.880 x 237.696 um, 1.527 (open) | `runs/bpu_top_congestion.rst` |
| Cells as placed | about 103,000 | 92,890 (4 x 15,857 + 29,462) | `doc/plan.rst` |
| SRAMs | 43 | 43 | RTL |
| SLVT share | at most 25% | 20.7% partition, 9.7% top (placed) | `runs/runs.csv` |
| Partition starting utilization | 54% | 54.0% | `runs/bpu_part_channels.rst` |
| RTL line and branch coverage | 90% | 99.2% and 99.1% | `signoff --only coverage` |
| Mutants caught | 85% and 70% | 29 of 30, 18 of 20 | `signoff --only mutants`, `doc/verification.rst` |
| Partition routed, sign-off timing with extracted parasitics, both modes | met | setup +126.6 ps (SS), hold +6.5 ps (FF), estimate | `runs/bpu_part_routed.rst` |
| Partition clock-pin slew at typical, skew | 60 ps | 26.8 ps, skew 50 ps | `runs/bpu_part_routed.rst` |
| Partition port buffers (sign-off electrical) | every port | 2 scan outputs without a buffer (open) | `runs/bpu_part_routed.rst` |
| Flat timing of both levels, top routed | met | not run yet | |
| Partition static IR drop, DRC, LVS (routed) | 0.5% share; clean | 0.36%; DRC and LVS pass | `runs/bpu_part_routed.rst` |
| Top static IR drop, idle power ratio, sensor halo | 1.5% share / 1% at the sensor, 15% | not run yet | |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`) and the plan (`doc/plan.rst`), with
  the review findings DR-1 to DR-15 (`doc/design_review.rst`).
- The RTL of both levels at full size, the reference model, and a bench that
  checks every prediction and ready output against the model in every cycle.
- Both levels synthesized, floorplanned and placed at 1.25 ns, and the top
  globally routed with no overflow.
- `make ci`, with early sign-off of both levels and the floorplan and scan
  target check.

Open:
- The top's clock tree, routing and GDS, the views of the routed partition,
  and the full `signoff run` of both levels. The routed partition's timing,
  layout and deck checks ran once: all pass but `electrical`, where two scan
  outputs lack a port buffer. Its SRAMs count at their Liberty's power, not yet
  at the required 1.2 mW each.
- The project's own checks of flat timing, scan shift, X after reset, idle
  power, IR at the sensor pins and clock skew.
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
| `make part-grt`, `make top-grt` | Trial global route of a placed level |
| `signoff run signoff/bpu.toml` | The full sign-off of the top |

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
