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

![Top level, routed](runs/bpu_routed.png)

The design is **not signed off**. The partition `bpu_part` is routed to GDS
and its full `signoff run` gives SIGNOFF PASS. The top is routed to GDS and
its full `signoff run` gives SIGNOFF FAIL: 24 checks pass, and setup, hold,
data slew, port skew, IR drop and one router marker miss (each listed in
`signoff/pending`).

## Targets and results

Figures come from the runs recorded in `runs/` (RTL frozen at `31c9424`):
partition run part-4 and its sign-off part-signoff-2 on the flow of commit
`5d238fc` (`runs/bpu_part_signoff.rst`), and top run top-9 with its sign-off
top-signoff-1 and the project checks on it, on the flow of commit `7772b87`
(`runs/bpu_top_signoff.rst`, `runs/bpu_top_checks.rst`); `runs/signoff.csv`
holds both sign-off runs' figures. The ECO try top-eco-1 and its sign-off
top-signoff-2 ran the stage of commit `9b45197` without its unlocking of
resized cells. SRAM-based figures are estimates, because
the SRAMs have only abstract and typical-only timing views; so are figures
that rest on the sensor's views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Prediction latency | at most 6 cycles | 5 cycles | bench, every run |
| Requests accepted back to back | 100% | 100% | bench `workload` |
| Updates refused at 3 requests in 4 cycles, 1 update in 10 | 0 | 0 | bench `workload` |
| Partition sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | PASS: setup +134.0 ps (SS), hold +6.0 ps (FF), clock slew 27.8 ps (TT), skew 50 ps, port skew 38 ps | part-signoff-2 |
| Partition static IR drop | 0.5% share of 2% | 0.36% | part-signoff-2 |
| Partition power on the workload, SRAMs at 1.2 mW | | 16.2 mW (SRAMs 12.19 mW) | part-signoff-2 |
| Top sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | FAIL: 24 checks pass; setup -53.2 ps (SS, 43 endpoints), hold -1.6 ps (FF, 2 endpoints), 17 data pins over 320 ps of slew (SS), port skew 72.7 ps (SS) against 62.5 ps, 1 router marker; drc and lvs pass | top-signoff-1 |
| Top static IR drop | 1.5% share of 2% | 2.28% VDD, 2.05% VSS (open) | top-signoff-1 |
| Static IR at the sensor's pins (own check) | at most 1% | 0.80% | `make check-layout` on top-signoff-1 |
| Top power on the workload | | 79.85 mW | top-signoff-1 |
| Flat timing, both levels, every partition copy, extracted (own check) | met | setup -53.2 ps (SS, 42 endpoints), hold -1.6 ps (FF, 2 endpoints), all inside the top's own logic; partitions and crossings meet (open) | `make check-flat-timing` on top-signoff-1 |
| Scan shift (own check) | every chain shifts | PASS: partition 4 chains of 439 flops; top 20 chains, 34 to 1,231 flops, 10,749 flops | `make check-scan` |
| Utilization, SLVT share (own check) | 54% start (partition); 25% | partition 53.8% start, 55.5% final; top 87.9% start, 88.5% final (cells and macros over the core); SLVT 17.0% partition, 8.4% top, 14.4% of all cells | `make check-layout` on top-signoff-1 |
| Sensor halo (own check) | no cells, no signals below M5 | PASS: 0 cells, 0 signal shapes on M1 to M4 | `make check-layout` on top-signoff-1 |
| Clock insertion and skew (own check) | none stated | partition SS 229 to 284 ps, skew 54 ps; top SS 205 to 556 ps over 3,698 clk sinks, skew 351 ps | `make check-layout` |
| Clock-path slew (own check) | no SDC limit | worst clock-network pin 215.7 ps (SS) in the top, sinks 63.3 ps | `make check-layout` |
| Idle-to-full standard-cell power (own check) | at most 15% | PASS: 9.6% (idle 2.66 mW, full 27.75 mW at TT) | `make check-idle-power` on top-signoff-1 |
| No control output unknown after reset (own check, RTL) | none unknown | PASS: 4 outputs known from cycle 2 | `make check-x-reset` |
| Top routing | 0 markers | 1 marker (M6 spacing at the sensor's pin sensor_data[15]) after 15 iterations | top-9 |
| Die outline | 3:2 | 362.880 x 237.696 um (86,255 um2), 1.527 (open) | `doc/plan.rst` |
| Cells | about 103,000 | 111,901 routed (4 x 19,409 + 34,265); 92,984 as placed (4 x 15,864 + 29,528) | part-signoff-2, top-signoff-1 |
| SRAMs | 43 | 43 | RTL |
| RTL line and branch coverage | 90% | sign-off coverage check passes at both levels (99.2% and 99.1% measured earlier) | part-signoff-2, top-signoff-1 |
| Mutants caught | 85% and 70% | sign-off mutants check passes; survivors in `doc/verification.rst` | part-signoff-2, top-signoff-1 |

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
- The top: placed on the routed partition's views, clock tree, routed, GDS,
  and a full `signoff run` (recorded, SIGNOFF FAIL with its misses listed).
  Its crossings, equivalence, gate-level runs, macros, grid, drc and lvs
  pass.
- The bump plan (`doc/integration.rst`, `signoff/bpu_bumps.toml`) and the
  SRAM and sensor power that sign-off counts (1.2, 2.5 and 0.4 mW).
- The project's own checks, each seen to fail on its bad input: scan shift,
  flat timing, idle power and layout targets, run on the sign-off outputs of
  both levels (`runs/bpu_top_checks.rst`), and X after reset on the RTL
  (`doc/verification.rst`, section Project checks). Flat timing fails with
  the top's own setup and hold misses.
- `make ci` (20 minutes from a clean clone), with early sign-off of both
  levels and the floorplan and scan target check.

Open (each in `signoff/pending` where a check judges it):
- Top setup -53.2 ps at SS (43 endpoints) and hold -1.6 ps at FF
  (2 endpoints), in sign-off and in flat timing alike. The worst setup paths
  end on `clk_regs` registers behind a clock repeater whose wires stay long
  (`runs/bpu_top_signoff.rst`). A timing ECO on the routed database
  (`make top-eco`) met hold and brought setup to -0.35 ps in its sign-off
  run, but left six overlapping cells, three shorts and an lvs failure; the
  stage now unlocks resized cells before legalizing, a change not yet run,
  and stays outside `make signoff` until a run passes.
- 17 data pins over the 320 ps slew limit at SS, and port skew on `clk` of
  72.7 ps at SS against 62.5 ps.
- Top static IR drop 2.28% on VDD against the top's 1.5%, worst over the
  eastern partitions.
- One router marker: M6 spacing between `sensor_data[15]` and the sensor's
  pin edge.
- `make signoff` runs the top's clock tree and global route at 8 threads;
  the recorded top ran those two stages at 6 (`runs/bpu_top_signoff.rst`),
  so a rebuild is equivalent, not identical.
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
self-test, the elaboration at 6, 8 and 10 weight tables, and
`signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants`
beside the partition through global placement with its constraint and supply
checks, the early sign-off of both levels, and the floorplan and scan target
checks. It takes about 20 minutes from a clean clone.

Other targets:

| Command | What it does |
|---|---|
| `python3 model/make_vectors.py` | Regenerates the bench vectors in `tests/cases/` from the reference model |
| `make part-place`, `make top-place` | Synthesis, floorplan and placement of a level |
| `make part-final` (after `make part-place`) | Clock tree, routing and GDS of the partition, in `build/flow_route` |
| `make part-views` | The routed partition's LEF and Liberty views, one corner a session |
| `make top-final` (after `make top-place` and `make part-views`) | Clock tree, routing and GDS of the top |
| `make top-routed-picture` | The routed top's picture in `runs/` (needs ImageMagick) |
| `make top-eco` (after `make top-final`) | Sign-off's parasitics of the routed top (`signoff run --only parasitics`), then the timing ECO on it as flow variant `eco`, which `make signoff-top` judges |
| `make signoff` | Both levels from a clean checkout to GDS, the timing ECO, `signoff run` of each (recorded in `runs/signoff.csv`), every project check and the hand-off views; takes hours |
| `make handoff` (after `make signoff-part` and `make signoff-top`) | The hand-off views in `build/handoff` (below) |
| `make signoff-part`, `make signoff-top` | The full sign-off run of one level on the routed layout |
| `make check-scan`, `check-x-reset`, `check-flat-timing`, `check-idle-power`, `check-layout` | One project check |
| `make part-grt`, `make top-grt` | Trial global route of a placed level |

## Hand-off views

`make handoff` collects every view that chip integration needs in
`build/handoff/`, from the routed databases and sign-off's outputs. It
rebuilds nothing: run `make signoff-part` and `make signoff-top` first, with
the same `TOP_VARIANT`. It stops on a missing input, and fails when a layout,
view or constraint file differs from the one that sign-off read, when the
parasitics leave a loaded net out, or when an SDC does not read back alike. A
failed run leaves its views and `PROBLEMS.txt` but no manifest. You can point
it at another build with `HANDOFF_WORK`, `HANDOFF_TOP_PARASITICS`,
`HANDOFF_PART_PARASITICS` and `HANDOFF_OUT`. `make handoff-selftest` checks
that two bad SDC files are caught.

| File | Contents |
|---|---|
| `gds/bpu.gds`, `gds/bpu_part.gds` | The top with its four partitions (the file the top's sign-off judged), and the partition |
| `lef/bpu.lef`, `lef/bpu_part.lef` | Abstracts with signal and supply pins, obstructed over every occupied layer |
| `lib/bpu_*.lib`, `lib/bpu_part_*.lib` | Timing models at SS, TT and FF (`slow`, `typical`, `fast`) |
| `verilog/bpu.v`, `verilog/bpu_part.v` | Netlists after scan insertion and the last layout stage |
| `spef/*_{SS,TT,FF}.spef` | Sign-off's extracted parasitics |
| `sdc/*_{func,shift}.sdc` | Constraints of each mode, in ps and fF, with no file sourced |
| `lef/`, `lib/`, `verilog/droop_thermal_sensor*` | The sensor's views as the design uses them |
| `README.txt`, `manifest.txt` | Notes, and every file's size and sha256 with the commit that built it |

The top's timing models are written one corner per session from the routed
top with its extracted parasitics, without a driving cell, as the
partition's are. The SDC files are written by `write_sdc` from the routed
design at SS, so each port budget is referenced to one register's clock pin.
The GDS holds the SRAMs and the sensor as empty cells. Figures that rest on
the SRAMs' typical-only models, and all of the sensor's views, which were
written from its stated figures, are estimates.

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
