# Manning-BPU

Manning-BPU is the branch direction predictor of a client CPU core: a TAGE
predictor with four tagged tables and a bimodal base, a hashed perceptron of 32
weight tables, and a small perceptron chooser between them. It predicts all
eight slots of a 32-byte fetch block in every cycle, five cycles after the
request, and trains its 43 SRAMs in the cycles that lookups leave idle. It is
built in ASAP7 at the slow corner (SS, 0.63 V, 100 C) in two speed grades,
800 MHz and 900 MHz, from four copies of one hardened partition (`bpu_part`)
in the corners of the die and a top level (`bpu`) in the column between them,
with the analog team's droop and thermal sensor at the centre.

![Top level, routed (release 1.1, 800 MHz)](runs/bpu_routed.png)

The 800 MHz grade is **signed off in release 1.1**, commit `0e216ba`, built
by one `make signoff` from a clean clone in 2 h 32 min
(`runs/release_1_1.rst`). There both levels give SIGNOFF PASS: the partition
`bpu_part` with 28 checks and the top `bpu` with 29, and every project check
passes. On the same databases `signoff run --release` gives SIGNOFF PASS at
both levels.

The 900 MHz grade is **not signed off**. It is built by `make signoff
GRADE=900` (`doc/plan.rst`, 900 MHz grade). It needed two RTL changes, which
both grades carry on main: the history's fold source selects on copies of
`port_valid`, and the update port register's fields take a clock gate of
their own, open while `upd_valid` is 1, so that no port reaches the update
gate's enable while the port idles with the rest. The last run that reached
sign-off, r14 of commit `cd2a8c4`, is summarized below; r17 of commit
`104c02d`, the first whole run with the port register's gate and the inner
clock nets on M6 and M7, is summarized after it (`runs/grade900_runs.rst`).
The 800 MHz grade has not been signed off again on main since those
changes: its runs of r14, r16 and r17 were stopped before sign-off of the
top, and its partition gave SIGNOFF PASS in r16 and r17.

## Targets and results

### The 800 MHz grade (release 1.1)

Figures come from the release 1.1 run of commit `0e216ba` (RTL frozen at
`31c9424`): `make signoff` from a clean clone, which ran both levels to GDS,
the timing ECO, `signoff run` of each level (recorded in
`runs/signoff.csv`), every project check and `make handoff`
(`runs/release_1_1.rst`). SRAM-based figures are estimates, because the
SRAMs have only abstract and typical-only timing views; so are figures that
rest on the sensor's views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Prediction latency | at most 6 cycles | 5 cycles | bench, every run |
| Requests accepted back to back | 100% | 100% | bench `workload` |
| Updates refused at 3 requests in 4 cycles, 1 update in 10 | 0 | 0 | bench `workload` |
| Partition sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | PASS (28 checks): setup +163.8 ps (SS), hold +6.2 ps (FF), clock slew 40.5 ps (TT), skew 54.5 ps, port skew 11.6 ps | release 1.1 |
| Partition static IR drop | 0.5% share of 2% | 0.37% | release 1.1 |
| Partition power on the workload, SRAMs at 1.2 mW | | 16.2 mW | release 1.1 |
| Top sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | PASS (29 checks): setup +10.4 ps (SS), hold +17.4 ps (SS) and +10.5 ps (FF), port skew 29.3 ps, clock slew 29.7 ps (TT), worst data slew 293.8 ps (SS), 0 drc markers | release 1.1 |
| Top static IR drop | 1.5% share of 2% | 0.68% | release 1.1 |
| Static IR at the sensor's pins (own check) | at most 1% | 0.39% | `make check-layout`, release 1.1 |
| Top power on the workload | | 81.66 mW | release 1.1 |
| Flat timing, both levels, every partition copy, extracted (own check) | met | PASS: setup +10.4 ps, hold +7.7 ps | `make check-flat-timing`, release 1.1 |
| Scan shift (own check) | every chain shifts, longest within 10% of the mean | PASS: partition 4 chains of 439 flops; top 20 chains, clk chains 563 or 564 flops, sensor_clk chain 34 | `make check-scan`, release 1.1 |
| Die outline (own check) | 3:2 within 0.2%; area at most 86,700 um2 | 360.288 x 240.256 um, 1.4996 (0.03%), 86,561 um2 | `make check-layout`, release 1.1 |
| Clock-path slew, every pin of both trees, each corner and mode (own check) | 75 ps (SDC) | PASS: top 73.1 ps at SS at `clkbuf_update_429/A` (67.6 ps TT, 65.8 ps FF), partition 51.0 ps | `make check-layout`, release 1.1 |
| Clock insertion and skew by group (own check) | none stated | unit at SS 430 to 525 ps, 95 ps over every clk register and SRAM, partitions' own registers included; top registers 63 ps | `make check-layout`, release 1.1 |
| Utilization, SLVT share (own check) | 54% start (partition); 25% | partition 53.8% start, 55.4% final; top 87.7% start, 88.4% final; SLVT 17.0% partition, 8.4% top, 14.4% of all cells | `make check-layout`, release 1.1 |
| Sensor halo (own check) | no cells, no signals below M5 | PASS: 0 cells, 0 signal shapes on M1 to M4 | `make check-layout`, release 1.1 |
| Idle-to-full standard-cell power (own check) | at most 15% | PASS: 11.7% (idle 3.46 mW, full 29.73 mW at TT) | `make check-idle-power`, release 1.1 |
| No control output unknown after reset (own check, RTL) | none unknown | PASS: 4 outputs known from cycle 2 | `make check-x-reset`, release 1.1 |
| Top routing | 0 markers | 0 markers (sign-off routing check passes) | release 1.1 |
| Cells | about 103,000 | 111,971 routed (4 x 19,313 + 34,719) | release 1.1 |
| SRAMs | 43 | 43 | RTL |
| RTL line and branch coverage | 90% | top 99.2% and 99.1%, partition 98.5% and 98.5% (sign-off coverage check, and in CI) | release 1.1 |
| Mutants caught | 85% and 70% | top 96.7% (control 90.0%), partition 90.0% (control 85.0%); survivors in `doc/verification.rst` | release 1.1 |

### The 900 MHz grade

![Top level at 900 MHz, routed (r14)](runs/bpu_routed_900.png)

Figures of r14 at 900 MHz (`runs/grade900_runs.rst`): `make signoff
GRADE=900` of commit `cd2a8c4` from a clean clone, whose second ECO round
stopped on a router error (RSZ-0074) and was run again in the same checkout
with the repair of commit `cb5a215`. The sign-off and project checks below
read that layout, so they are a development result and not a sign-off of one
commit. Limits are those of `signoff/bpu_900.limits.toml` and
`signoff/bpu_part_900.limits.toml`, the locked text with the grade's period
and shares (`doc/plan.rst`, 900 MHz grade).

| Target | Limit | Result at 900 MHz | Source |
|---|---|---|---|
| Whole run of main's RTL and flow (r17, commit `104c02d`) | SIGNOFF PASS | not reached: partition SIGNOFF PASS; top placed +5.8 ps, met after the tree, -0.5 ps after global routing, routed -43.0 ps, -99.75 ps after the first ECO round (a hold buffer on `upd_repair`'s shared input path), -23.86 ps after the second (flow extraction, `req_valid` to `u_history.history[384]`); stopped before sign-off. On the routed layout before the ECO (own checks by hand): idle power 10.9%, clock-path slew 49.1 ps | r17 |
| Bench at 1.111 ns: latency, back to back, refused updates | 6 cycles, 100%, 0 | 5 cycles, 100%, 0 | sign-off bench, r14 |
| Partition sign-off | SIGNOFF PASS | PASS (`bpu_part_900`, 28 checks): setup +75.4 ps (SS), hold +8.6 ps (FF), clock slew 27.3 ps (TT), port skew 14.1 ps, IR 0.35%, 18.20 mW | r14 |
| Top sign-off | SIGNOFF PASS | FAIL (`bpu_900`, 26 of 29 pass): setup +6.7 ps (SS), hold +17.6 ps (SS) and +14.0 ps (FF) in the functional mode; fails: shift-mode output hold at `scan_out[19]` (-26.9 ps), a stale crossing entry, 2 M6 spacing markers between `clknet_update_242` and `net10667` | r14 |
| The same layout with main's constraints and configuration (`9016a8f`) | slack and crossings pass | slack 36 of 36, crossings 6 of 6 | `signoff run --only crossings,slack,sdc,constrained,exceptions` on r14's layout |
| Top static IR, power | 1.5% | 0.84%, 92.55 mW (SRAMs at 1.35 and 2.8125 mW, estimates) | r14 |
| Top clock | 75 ps clock-path slew (SDC), port skew 55.6 ps | clock slew 31.3 ps (TT, register pins), insertion 467 ps, skew 71.3 ps, port skew 41.0 ps | r14 |
| drc, lvs | pass | pass, pass | r14 |
| Flat timing, both levels (own check) | met | FAIL: setup +6.7 ps, hold -26.9 ps at `scan_out[19]` in shift mode (sign-off's path) | `make check-flat-timing`, r14 |
| Scan shift (own check) | every chain shifts | PASS: partition 4 chains of 439, top 20 chains of 34 to 565 | `make check-scan`, r14 |
| Layout targets (own check) | 12 of 12 | FAIL, 11 of 12: clock-path slew 100.2 ps at SS at `clkbuf_regs_223/A` against 75 ps (`clknet_regs_222` on M4 and M5); outline, halo, SLVT (unit 15.3%), utilization, sensor IR 0.41% pass | `make check-layout`, r14 |
| Idle-to-full standard-cell power (own check) | at most 15% | FAIL: 15.7% (idle 5.374 mW, full 34.175 mW at TT): the update port register on the free clock | `make check-idle-power`, r14 |
| No control output unknown after reset (own check, RTL) | none unknown | PASS (at 1.25 ns) | `make check-x-reset`, r14 |
| Hand-off views | built into the grade's folder | PASS: 68 files in `build/grade900/handoff` | `make handoff GRADE=900`, r14 |
| Cells | | 34,787 top, 19,211 a partition | r14 |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`) and the plan (`doc/plan.rst`), with
  the review findings DR-1 to DR-26 (`doc/design_review.rst`; DR-24 and
  DR-26 stay open, below).
- The RTL of both levels at full size, frozen for release 1.1 at commit
  `31c9424`; changes for the 900 MHz grade since, each named with its path
  and report (`runs/grade900_trial.rst`, `runs/grade900_runs.rst`): the
  fold source's select copies, and the update port register's own clock
  gate (bench, coverage, mutants and X after reset pass on main).
- The 900 MHz grade's build: `make signoff GRADE=900` into `build/grade900`
  with its own limits and configurations, the SDCs taking the period and
  the port budgets from `BPU_PERIOD_PS`, and each grade's hand-off views in
  its own folder.
- The reference model, and a bench that checks every prediction and ready
  output against the model in every cycle.
- The 3:2 outline: the partition reshaped to 149.472 x 113.940 um at 54%
  starting utilization, the die 360.288 x 240.256 um within the locked area.
- Sign-off of both levels: SIGNOFF PASS for `bpu_part` and `bpu` from one
  `make signoff` of a clean clone, with every project check passing and the
  sensor's `sensor_clk` arcs met in sign-off's setup and hold (release 1.1).
- The top's power grid (IR 0.68% against 1.5%), its clock trees built by the
  flow's own scripts with every clock-path pin within the SDC's 75 ps, the
  sensor's abstract (no router marker), and scan chains of at most 564 flops.
- The timing ECO as two scripted rounds inside `make signoff`, each on
  sign-off's parasitics of the layout before it.
- The bump plan and the user guide for integration (`doc/integration.rst`,
  `signoff/bpu_bumps.toml`), and the SRAM and sensor power that sign-off
  counts (1.2, 2.5 and 0.4 mW).
- The project's own checks, each seen to fail on its bad input: scan shift,
  flat timing, idle power, layout targets (outline, halo, SLVT, utilization,
  clock-path slew and skew by group, sensor IR) and X after reset.
- `make signoff` from a clean checkout at the pinned thread counts, with
  `make handoff` at its end (release 1.1, 2 h 32 min).
- `make ci` with coverage (19 minutes from a clean clone on a busy machine).
- Flat timing takes the reference register of the top's port budgets from
  sign-off's own constraints as read, so both time the ports alike (on
  release 1.1's outputs: setup +10.4 ps and hold +7.7 ps as before).

Open:
- The 900 MHz grade is not signed off (`signoff/pending`). r14's layout
  failed sign-off's routing check (2 M6 spacing markers beside the wide
  clock net `clknet_update_242`, from a signal wire that the ECO routed 64 nm
  from it, where the LEF wants 72 nm) and two project checks: clock-path
  slew (100.2 ps against 75 ps on a long inner clock net on M4 and M5) and
  idle power (15.7% against 15%, with the update port register on the free
  clock). Main has since given the port register's fields a gate of their
  own, moved the port buffer that drives that gate's enable to its pin, held
  the inner clock nets to M6 and M7 in global routing (in r17 90% of their
  wire lay there), and counts chain 19's scan ports from `sensor_clk`. No
  run of main has yet reached sign-off: r17 was stopped in its timing ECO,
  routed at -43.0 ps before the ECO (r14: -62.2 ps, met after two rounds);
  its first round's hold repair put a delay cell on `upd_repair`'s input
  path, shared with a path to `req_ready_q`, which read -99.75 ps once
  routed. On r17's routed layout before the ECO, idle power read 10.9% and
  the clock-path slew 49.1 ps (project checks run by hand).
  The M6 spacing case is not prevented: a 72 nm spacing on the wide rule
  stopped global routing (GRT-0228, r16), so the rule keeps 64 nm.
- The 800 MHz grade is not signed off on main: the RTL, the constraints and
  the flow changed since release 1.1, and the 800 MHz runs of r14, r16 and
  r17 were stopped before the top's sign-off (r17: placed +44.8 ps, +1.2 ps
  after global routing's repair; the partition SIGNOFF PASS). Release 1.1
  stays the signed-off 800 MHz design.
- At 900 MHz the bench holds both resets for 48 cycles of `clk`, 53.3 ns,
  under the 60 ns minimum, and the X-after-reset check runs at 1.25 ns only;
  the bench is locked, and the change it needs is listed in
  `signoff/pending` (DR-24). The grade's limits files are the project's
  own, not locked (DR-26).
- Sign-off's drc reads 185 of the top's 925 windows, as the command samples
  a die of this size. Five draws (the release run's and seeds 1 to 4) all
  passed, but their joint coverage was not counted (`runs/release_1_1.rst`).
- The second ECO round's branch that copies the first round's layout, when
  nothing is left to repair, has run only as the Makefile's shell branch on
  a development run's files, not in a whole run (in release 1.1 the second
  round repaired one setup endpoint under its 10 ps margin).
- The ECO's repair sees no parasitics on the nets it adds (EST-0027); the
  second round sees them routed and extracted.
- Fast-corner hold inside the flow's sessions reads some RVT XOR, XNOR and
  half-adder arcs from the slow library (STA-1111); the ECO keeps 10 ps of
  hold margin for this, and sign-off and flat timing read each corner's
  own library (`doc/plan.rst`).
- A bench at 6 and 10 weight tables: only elaboration is checked there
  (`scripts/elaborate_sizes.py`), because the vectors are generated for 8.

## Releases

Version 1.1 is commit `0e216ba`. Its figures come from one
`make signoff` from a clean clone of that commit, then `signoff run
--release` on each level (`runs/release_1_1.rst`). The hand-off views are
those that run's `make handoff` wrote. `git checkout 0e216ba && make signoff`
rebuilds it at the pinned thread counts (`THREADS=4`, `ROUTE_THREADS=14`).
The commits after it, up to `870d8c4`, change only records, documents and
`signoff/pending`. The commits after `870d8c4` add the 900 MHz grade and
change the RTL, the constraints and the flow for both grades; no release
has been made of them.

Version 1.0 is commit `30461a7` (`runs/release_1_0.rst`). It was not
signed off: the top gave SIGNOFF FAIL on four data pins over the
slew limit and a stale pending row, and one clock pin was over the
clock-path slew limit.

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
| `make top-eco` (after `make top-final`) | The timing ECO on the routed top in up to three rounds, flow variants `eco`, `eco2` and `eco3` (the last two only where the layout before misses the round's targets), each on sign-off's parasitics of the layout before it (`signoff run --only parasitics`); `make signoff-top` judges `eco3` |
| `make signoff` | Both levels from a clean checkout to GDS, the timing ECO, `signoff run` of each (recorded in `runs/signoff.csv`), every project check and the hand-off views; takes hours |
| `make signoff GRADE=900` (and any target with `GRADE=900`) | The same for the 900 MHz grade, in `build/grade900` with `signoff/bpu_900.toml` and `signoff/bpu_part_900.toml` |
| `make report-clock-layers` | The routed length by layer of the top's wide clock nets |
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
