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

The design is **not signed off**. Release 1.0 is commit `30461a7`, built by
one `make signoff` from a clean clone (`runs/release_1_0.rst`). There the
partition `bpu_part` gives SIGNOFF PASS. The top `bpu` meets setup and hold
at every corner and passes drc and lvs, but its sign-off gives SIGNOFF FAIL:
a pending row for setup had nothing left to match, and 4 data pins stay over
the 320 ps slew limit at SS. The project's clock-path slew check also fails
on one clock pin (81.0 ps against 75 ps).

Three later `make signoff` runs from a clean clone did not reach the top's
sign-off; in each the partition again gave SIGNOFF PASS
(`runs/bpu_top_clock_ndr.rst`, `runs/bpu_top_run_time.rst`). The run of
`ea7551d` failed in the top's timing ECO (DRT-1231). The run of `7af3c35`
was stopped in the top's detailed route, whose wide clock rule on M4 and M5
left violations that the router did not clear. The run of `f1a3c51` routed
the top clean, byte for byte as a development run of the same database had,
and was stopped after its detailed route, because two ECO rounds at 8
threads would have run past the working session.

That development run went through one ECO round and a full `signoff run`
of the top (eco1-seg60, `runs/bpu_top_run_time.rst`). Setup (+10.3 ps) and
hold (+9.7 ps) were met at every corner and mode, and routing, lvs and
equivalence passed, but three checks failed: drc (rule M6.W.3: the clock
rule's double-width wires, 64 nm, are an even multiple of the minimum width,
which the kit forbids), clocks (66.85 ps of clock-pin slew at TT against 60
on three registers of one leaf whose loads lay in two groups 35 um apart),
and electrical (three data pins over 320 ps, which the second round is for;
its split of one of those nets did nothing, because of a name lookup).

Main now gives the long inner clock nets three times the minimum width,
splits a register leaf whose loads span more than 45 um at their widest gap,
finds the ECO's split loads from the timing net, runs the clock tree,
routing and ECO stages at 14 threads (their databases do not depend on the
count), runs the second ECO round only where the first leaves a miss, and
runs the last checks side by side. The tree and width changes were judged
at global route (setup -1.0 ps, hold +15.1 ps, no overflow) and routed clean
in detail; none of this has been through the ECO, sign-off or a full
`make signoff`. The figures below are release
1.0's.

## Targets and results

Figures come from the release 1.0 run of commit `30461a7` (RTL frozen at
`31c9424`): `make signoff` from a clean clone, which ran both levels to GDS,
the timing ECO, `signoff run` of each level (recorded in
`runs/signoff.csv`), every project check and `make handoff`
(`runs/release_1_0.rst`). SRAM-based figures are estimates, because the
SRAMs have only abstract and typical-only timing views; so are figures that
rest on the sensor's views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Prediction latency | at most 6 cycles | 5 cycles | bench, every run |
| Requests accepted back to back | 100% | 100% | bench `workload` |
| Updates refused at 3 requests in 4 cycles, 1 update in 10 | 0 | 0 | bench `workload` |
| Partition sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | PASS (28 checks; 29 with `--release`): setup +163.8 ps (SS), hold +6.2 ps (FF), clock slew 40.5 ps (TT), skew 54.5 ps, port skew 11.6 ps | release 1.0 |
| Partition static IR drop | 0.5% share of 2% | 0.37% | release 1.0 |
| Partition power on the workload, SRAMs at 1.2 mW | | 16.2 mW | release 1.0 |
| Top sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | FAIL (27 pass, drc and lvs among them): setup +7.8 ps (SS), hold +4.1 ps (SS) and +9.5 ps (FF), port skew 45.7 ps, clock slew 58.2 ps (TT); 4 data pins over 320 ps of slew (SS, worst 326.9 ps); the setup pending row matched nothing | release 1.0 |
| Top static IR drop | 1.5% share of 2% | 0.70% | release 1.0 |
| Static IR at the sensor's pins (own check) | at most 1% | 0.39% | `make check-layout`, release 1.0 |
| Top power on the workload | | 81.82 mW | release 1.0 |
| Flat timing, both levels, every partition copy, extracted (own check) | met | PASS: setup +7.4 ps, hold +3.5 ps | `make check-flat-timing`, release 1.0 |
| Scan shift (own check) | every chain shifts, longest within 10% of the mean | PASS: partition 4 chains of 439 flops; top 20 chains, clk chains 563 or 564 flops, sensor_clk chain 34 | `make check-scan`, release 1.0 |
| Die outline (own check) | 3:2 within 0.2%; area at most 86,700 um2 | 360.288 x 240.256 um, 1.4996 (0.03%), 86,561 um2 | `make check-layout`, release 1.0 |
| Clock-path slew, every pin of both trees, each corner and mode (own check) | 75 ps (SDC) | FAIL: top 81.0 ps at SS at `clkbuf_update_439/A` (74.5 ps TT, 72.7 ps FF), partition 51.0 ps | `make check-layout`, release 1.0 |
| Clock insertion and skew by group (own check) | none stated | unit at SS 407 to 535 ps, 128 ps over every clk register and SRAM, partitions' own registers included; top registers 94 ps | `make check-layout`, release 1.0 |
| Utilization, SLVT share (own check) | 54% start (partition); 25% | partition 53.8% start, 55.4% final; top 87.7% start, 88.4% final; SLVT 17.0% partition, 8.5% top, 14.4% of all cells | `make check-layout`, release 1.0 |
| Sensor halo (own check) | no cells, no signals below M5 | PASS: 0 cells, 0 signal shapes on M1 to M4 | `make check-layout`, release 1.0 |
| Idle-to-full standard-cell power (own check) | at most 15% | PASS: 11.6% (idle 3.46 mW, full 29.91 mW at TT) | `make check-idle-power`, release 1.0 |
| No control output unknown after reset (own check, RTL) | none unknown | PASS: 4 outputs known from cycle 2 | `make check-x-reset`, release 1.0 |
| Top routing | 0 markers | 0 markers (sign-off routing check passes) | release 1.0 |
| Cells | about 103,000 | 112,026 routed (4 x 19,313 + 34,774) | release 1.0 |
| SRAMs | 43 | 43 | RTL |
| RTL line and branch coverage | 90% | sign-off coverage check passes at both levels (and in CI) | release 1.0 |
| Mutants caught | 85% and 70% | sign-off mutants check passes; survivors in `doc/verification.rst` | release 1.0 |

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
  routed layout, and SIGNOFF PASS in the release run and with `--release`.
- The top's setup and hold at every corner and in both modes, in sign-off and
  in flat timing over every partition copy (release 1.0).
- The top's power grid (IR 0.70% against 1.5%), its clock tree built by the
  flow's own scripts, the sensor's abstract (no router marker), and scan
  chains of at most 564 flops.
- The bump plan and the user guide for integration (`doc/integration.rst`,
  `signoff/bpu_bumps.toml`), and the SRAM and sensor power that sign-off
  counts (1.2, 2.5 and 0.4 mW).
- The project's own checks, each seen to fail on its bad input: scan shift,
  flat timing, idle power, layout targets (outline, halo, SLVT, utilization,
  clock-path slew and skew by group, sensor IR) and X after reset.
- `make signoff` from a clean checkout at the pinned thread counts, with
  `make handoff` at its end (release 1.0, 4 h 35 min).
- `make ci` with coverage (19 minutes from a clean clone on a busy machine).

Open:
- One `make signoff` from a clean clone of main has not been run. It is the
  next step and the only way to show both levels at SIGNOFF PASS. At 14
  threads for the routing stages it is estimated at about 5 hours from the
  stage times in `runs/bpu_top_run_time.rst` (not measured).
- The clock rule's width: at twice the minimum, sign-off's drc found rule
  M6.W.3 at the wide wires' ends (eco1-seg60). Main uses three times the
  minimum; with it the top routed clean in detail after iteration 6 in
  50 min at 14 threads (route-leafspan-3w), but sign-off's drc has not read
  it.
- The register clock-pin slew at TT: 66.85 ps against sign-off's 60 on the
  three registers of one leaf in eco1-seg60. Main splits the five leaves
  whose loads span more than 45 um; at global route the worst register leaf
  then read 33.2 ps at SS (estimate). Not yet read routed.
- The update gate's enable (`upd_valid` to `u_update_clock_gate.u_cell/ENA`)
  has been the top's tightest setup path: +7.6 ps in release 1.0, -30.7 ps
  routed with `ea7551d`'s clock limits. At global route main reads +14.8 ps
  for it and +12.6 ps for the prediction gate's enable, which lost 18 ps to
  the leaf split for a cause not traced (probe, `runs/bpu_top_run_time.rst`).
  Routed, after one ECO round, eco1-seg60 met setup everywhere.
- Data pins over the 320 ps slew limit at SS: 4 in release 1.0, 3 after one
  ECO round in eco1-seg60 (one behind a hold buffer of that round). The
  second round is for these; it now splits a net by the timing net's loads,
  tried on eco1-seg60 without routing. The two rounds have not yet run to
  the end on one database.
- The second ECO round's copy of the first round's layout, when nothing is
  left to repair, has run only as the Makefile's shell branch on
  eco1-seg60's files, not in a whole run.
- The clock-path slew at `clkbuf_update_439/A`, 81.0 ps at SS against the
  SDC's 75 ps in release 1.0 (project check, row `clock_slew_bpu` in
  `signoff/pending`). It has not been read on a routed layout of main.
- The top's `signoff run --release` fails on the open items (`runs/release_1_0.rst`).
- The ECO's repair sees no parasitics on the nets it adds (EST-0027); the
  second round sees them routed and extracted.
- A bench at 6 and 10 weight tables: only elaboration is checked there
  (`scripts/elaborate_sizes.py`), because the vectors are generated for 8.

## Release 1.0

Version 1.0 is commit `30461a7`, tagged `v1.0`. Its figures come from one
`make signoff` from a clean clone of that commit, then `signoff run
--release` on each level (`runs/release_1_0.rst`). The hand-off views are
those that run's `make handoff` wrote. The design is not signed off. `git
checkout v1.0 && make signoff` rebuilds it at the pinned thread counts
(`THREADS=4`, `ROUTE_THREADS=8`); main has moved on since in the flow (the
two-round ECO, its routing session, and the wide inner clock nets above), and
its `make signoff` has not been run end to end.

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
`build/handoff/` from the routed databases and sign-off's outputs, and
rebuilds nothing. What it reads, what makes it fail, each file it writes and
which figures are estimates are in `doc/integration.rst` (section Hand-off
views).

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
