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

The design is **not signed off**. The partition `bpu_part`, reshaped for a
3:2 die, is routed to GDS and its full `signoff run` gives SIGNOFF PASS. The
top is routed to GDS on the 3:2 die with its timing ECO, and its full
`signoff run` gives SIGNOFF OPEN: 27 checks pass, drc and lvs among them,
and only setup (-19.6 ps at SS, 19 endpoints) and data slew (6 pins over
320 ps) miss, both listed in `signoff/pending`.

## Targets and results

Figures come from the runs recorded in `runs/` (RTL frozen at `31c9424`):
partition run part-5 and its sign-off part-signoff-3 on the scripts of commit
`32f91cf` (`runs/bpu_outline.rst`); top run top-10 on the scripts of commit
`617404c`, except that its prediction and update gates were still RVT, with
its timing ECO top-eco-3 on the stage of commit `28b1a85` and that ECO's
sign-off top-signoff-4 on the configuration of commit `9c46ae1`
(`runs/bpu_top_3x2.rst`, `runs/bpu_top_clock_tree.rst`). `runs/signoff.csv`
holds part-signoff-3 and top-signoff-4, and the project checks ran on their
outputs. The runs went stage by stage, not as one `make signoff` from a clean
checkout. SRAM-based figures are estimates,
because the SRAMs have only abstract and typical-only timing views; so are
figures that rest on the sensor's views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Prediction latency | at most 6 cycles | 5 cycles | bench, every run |
| Requests accepted back to back | 100% | 100% | bench `workload` |
| Updates refused at 3 requests in 4 cycles, 1 update in 10 | 0 | 0 | bench `workload` |
| Partition sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | PASS (28 checks): setup +163.8 ps (SS), hold +6.2 ps (FF), clock slew 40.5 ps (TT), skew 55 ps, port skew 12 ps | part-signoff-3 |
| Partition static IR drop | 0.5% share of 2% | 0.37% | part-signoff-3 |
| Partition power on the workload, SRAMs at 1.2 mW | | 16.2 mW | part-signoff-3 |
| Top sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | OPEN (27 pass): setup -19.6 ps (SS, 19 endpoints: `req_valid` to the history, `upd_valid` to the update gate), 6 data pins over 320 ps of slew (SS, worst 352 ps); hold +11.2 ps (FF), port skew 38.5 ps, clock slew 52.8 ps (TT); routing, drc, lvs, equiv, rtl, crossings pass | top-signoff-4 |
| Top static IR drop | 1.5% share of 2% | 0.70% | top-signoff-4 |
| Static IR at the sensor's pins (own check) | at most 1% | 0.39% | `make check-layout` on top-signoff-4 |
| Top power on the workload | | 81.81 mW | top-signoff-4 |
| Flat timing, both levels, every partition copy, extracted (own check) | met | FAIL: setup -19.6 ps (SS, 19 endpoints, the same top paths as sign-off); hold +3.5 ps, partition to top +29.4 ps (FF); partitions and crossings meet | `make check-flat-timing` on top-signoff-4 |
| Scan shift (own check) | every chain shifts, longest within 10% of the mean | PASS: partition 4 chains of 439 flops; top 20 chains, clk chains 563 or 564 flops, sensor_clk chain 34 | `make check-scan` on part-5, top-eco-3 |
| Die outline (own check) | 3:2 within 0.2%; area at most 86,700 um2 | 360.288 x 240.256 um, 1.4996 (0.03%), 86,561 um2 | `make check-layout`, top-signoff-4 |
| Clock-path slew, every pin of both trees, each corner and mode (own check) | 75 ps (SDC) | PASS: top 63.5 ps at SS (a register clock pin), partition 51.0 ps | `make check-layout` on top-signoff-4 |
| Clock insertion and skew by group (own check) | none stated | unit at SS 411 to 514 ps, 102 ps over every clk register and SRAM, partitions' own registers included; top registers 78 ps | `make check-layout` on top-signoff-4 |
| Utilization, SLVT share (own check) | 54% start (partition); 25% | partition 53.8% start, 55.4% final; top 87.7% start, 88.4% final; SLVT 17.0% partition, 8.5% top, 14.4% of all cells | `make check-layout` on top-signoff-4 |
| Sensor halo (own check) | no cells, no signals below M5 | PASS: 0 cells, 0 signal shapes on M1 to M4 | `make check-layout` on top-signoff-4 |
| Idle-to-full standard-cell power (own check) | at most 15% | PASS: 11.6% (idle 3.46 mW, full 29.91 mW at TT) | `make check-idle-power` on top-signoff-4 |
| No control output unknown after reset (own check, RTL) | none unknown | PASS: 4 outputs known from cycle 2 | `make check-x-reset` |
| Top routing | 0 markers | 0 markers (top-10 after 8 passes, top-eco-3 after 4) | top-10, top-eco-3 |
| Cells | about 103,000 | 112,069 routed (4 x 19,313 + 34,817) | part-signoff-3, top-signoff-4 |
| SRAMs | 43 | 43 | RTL |
| RTL line and branch coverage | 90% | sign-off coverage check passes at both levels (and in CI) | part-signoff-3, top-signoff-4 |
| Mutants caught | 85% and 70% | sign-off mutants check passes; survivors in `doc/verification.rst` | part-signoff-3, top-signoff-4 |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`) and the plan (`doc/plan.rst`), with
  the review findings DR-1 to DR-19 (`doc/design_review.rst`).
- The RTL of both levels at full size, frozen at commit `31c9424`.
- The reference model, and a bench that checks every prediction and ready
  output against the model in every cycle.
- The 3:2 outline: the partition reshaped to 149.472 x 113.940 um at 54%
  starting utilization, the die 360.288 x 240.256 um within the locked area.
- The partition: placed, clock tree, routed, GDS, views per corner from the
  routed layout, and SIGNOFF PASS in a full `signoff run` (recorded).
- The top's power grid (IR 0.70% against 1.5%), its clock tree built by the
  flow's own scripts (port skew, clock slew and hold met in sign-off), the
  sensor's abstract (no router marker), and scan chains of at most 564 flops.
- The bump plan (`doc/integration.rst`, `signoff/bpu_bumps.toml`) and the
  SRAM and sensor power that sign-off counts (1.2, 2.5 and 0.4 mW).
- The project's own checks, each seen to fail on its bad input: scan shift,
  flat timing, idle power, layout targets (outline, halo, SLVT, utilization,
  clock-path slew and skew by group, sensor IR) and X after reset.
- `make handoff`, which builds every hand-off view from the signed-off
  databases (tried on the previous routed top; not run on top-10, whose
  partition was signed off before a comment in the constraints changed).
- `make ci` with coverage (19 minutes from a clean clone on a busy machine).

Open (each in `signoff/pending` where a check judges it):
- Top setup -19.6 ps at SS after the timing ECO (19 endpoints, from -33.5 ps
  and 38 before it): `req_valid` at the north edge to the speculative history
  at the south edge, and `upd_valid` to the update gate's enable (-16.0 ps),
  whose clock comes before its registers'. Flat timing shows the same paths.
- 6 data pins over the 320 ps slew limit at SS (worst 352 ps, from 50 before
  the ECO), long nets in the column.
- The ECO's repair sees no parasitics on the nets it adds (EST-0027), so it
  takes a long repair buffer for better than it routes; its first run on
  this top used an HB delay cell as a wire buffer and made setup worse.
- One `make signoff` from a clean checkout at the pinned thread counts has
  not been run; the figures above come from stage-by-stage runs.
- The hand-off views and release 1.0 wait for that run.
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
| `make top-eco` (after `make top-final`) | The timing ECO on the routed top in two rounds, flow variants `eco` and `eco2`, each on sign-off's parasitics of the layout before it (`signoff run --only parasitics`); `make signoff-top` judges `eco2` |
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
