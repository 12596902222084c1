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
gate's enable while the port idles with the rest.

Main is **not signed off at either grade**. The last whole runs, r18 of
commit `6041a94` (`make signoff` and `make signoff GRADE=900`, each from a
clean clone; `runs/grade900_runs.rst`), reached sign-off at both grades:
- 800 MHz: partition SIGNOFF PASS; top SIGNOFF FAIL on sign-off's routing
  check alone (20 spacing markers between signal wires and the wide clock
  nets on M6 and M7), with setup +10.4 ps and every project check passing.
- 900 MHz: partition SIGNOFF PASS; top SIGNOFF FAIL on setup (-35.0 ps, 72
  endpoints from `req_valid` into the history's lookup weight index
  registers) and on the same routing check (61 markers); every project
  check but flat timing passes, idle power (12.0%) and clock-path slew
  (49.1 ps) among them.

Release 1.1 stays the signed-off 800 MHz design.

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

![Top level at 900 MHz, routed (r18)](runs/bpu_routed_900.png)

Figures of r18 at 900 MHz (`runs/grade900_runs.rst`): `make signoff
GRADE=900` of commit `6041a94` from a clean clone, started at 14:49Z and
ended at 18:41Z on 2026-12-27, beside the 800 MHz run of the same commit.
Limits are those of `signoff/bpu_900.limits.toml` and
`signoff/bpu_part_900.limits.toml`, the locked text with the grade's period
and shares (`doc/plan.rst`, 900 MHz grade). The same commit's 800 MHz run
is in the last row.

| Target | Limit | Result at 900 MHz | Source |
|---|---|---|---|
| Bench at 1.111 ns: latency, back to back, refused updates | 6 cycles, 100%, 0 | 5 cycles, 100%, 0 | sign-off bench, r18 |
| Partition sign-off | SIGNOFF PASS | PASS (`bpu_part_900`, 28 checks): setup +75.4 ps (SS), hold +8.6 ps (FF), 18.19 mW | r18 |
| Top sign-off | SIGNOFF PASS | FAIL (`bpu_900`, 27 checks pass): setup -35.0 ps (SS, 72 endpoints, `req_valid` to `u_history.lookup_weight_index`), +88.2 ps (TT), +147.8 ps (FF); hold +15.9 ps (SS), +13.1 ps (FF) in both modes; routing: 45 M6 and 16 M7 spacing markers beside the wide clock nets; a stale pending row (shift-mode output hold, met now) | r18 |
| Top static IR, power | 1.5% | 0.79%, 91.1 mW (SRAMs at 1.35 and 2.8125 mW, estimates) | r18 |
| Top clock | 75 ps clock-path slew (SDC), port skew 55.6 ps | clock slew 27.2 ps (TT, register pins), insertion 442 ps, skew 74.1 ps, port skew 44.3 ps | r18 |
| drc, lvs, crossings | pass | pass | r18 |
| Flat timing, both levels (own check) | met | FAIL: setup -35.0 ps (sign-off's path), hold +13.1 ps | `make check-flat-timing`, r18 |
| Scan shift (own check) | every chain shifts | PASS: partition 4 chains of 439, top 20 chains of 34 to 565 | `make check-scan`, r18 |
| Layout targets (own check) | 12 of 12 | PASS: clock-path slew 49.1 ps at SS (75 ps), skew over every clk register and SRAM 78 ps at SS, SLVT 15.18% of all cells, sensor IR 0.402%, outline, halo, utilization | `make check-layout`, r18 |
| Idle-to-full standard-cell power (own check) | at most 15% | PASS: 12.0% (idle 3.922 mW, full 32.739 mW at TT) | `make check-idle-power`, r18 |
| No control output unknown after reset (own check, RTL) | none unknown | PASS (at 1.25 ns) | `make check-x-reset`, r18 |
| Hand-off views | built into the grade's folder | PASS: 68 files in `build/grade900/handoff` | `make signoff GRADE=900`, r18 |
| Cells | | 34,978 top, 19,211 a partition | r18 |
| The 800 MHz grade of the same commit | SIGNOFF PASS | partition PASS (28 checks, +163.8 ps); top FAIL (28 checks pass) on 14 M6 and 6 M7 spacing markers alone: setup +10.4 ps (SS), hold +13.0 ps (SS) and +14.9 ps (FF), IR 0.80%, 81.07 mW; flat timing (+10.4, +7.7 ps), scan shift, X after reset, layout targets 12 of 12 (clock-path slew 48.8 ps) and idle power (12.0%) PASS; hand-off views built | `make signoff`, r18 |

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
- The timing ECO as up to three scripted rounds inside `make signoff`, each
  on sign-off's parasitics of the layout before it, the later two only where
  the layout before misses the round's targets (in r18 at 800 MHz the third
  round found nothing to repair and copied the second's layout).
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
- Neither grade is signed off on main (`signoff/pending`). In r18 of
  `6041a94` both tops fail sign-off's routing check on spacing beside the
  wide clock nets, which main routes on M6 and M7 since r17 (release 1.1 had
  them on M4 and M5): the wide rule gives them 96 nm of width and 64 nm of
  spacing, the LEF wants 72 nm beside any M6 or M7 wire wider than 32 nm,
  and the detailed router keeps neighbours at the rule's 64 nm (20 markers
  at 800 MHz, 61 at 900 MHz, on wires of the first route and of the ECO).
  OpenROAD's own check does not see them. Global routing stopped with the
  rule at 72 nm (GRT-0228, r16), and raising the rule to 72 nm on r18's
  routed 800 MHz layout and routing the marked nets again left the same 20
  markers (`runs/grade900_runs.rst`): the router keeps a default-width wire
  at 64 nm beside a wide one whatever the rule's spacing. Obstructions from
  32 to 64 nm beside each wide wire, with the 10 marked nets routed again,
  left 1 marker (at a wire's end) and slack met. A stage that also covers
  the ends and routes every nearby signal net again is on main as
  `make top-keepout`, on trial and not part of `make signoff`: on r18's
  800 MHz layout its detailed route stopped on DRT-1231 (a pin without an
  access point, which the ECO's route retries and this stage does not yet),
  and its 900 MHz run was stopped unfinished.
- The 900 MHz grade misses setup by 35.0 ps at SS (r18, 72 endpoints), all
  on `req_valid` into the history's lookup weight index registers: the
  input's budget counts from a port register of the port gate's tree
  (473.1 ps) while those registers are clocked at 414.1 ps, and the ECO's
  slew repair put a BUFx24 on the request enable's branch to 107 loads whose
  routed net is slower than the repair estimated. Three whole runs with
  different fixes have missed the grade (r14; r17, stopped in its ECO at
  -23.86 ps; r18); the misses are listed in `signoff/pending`.
- At 900 MHz the bench holds both resets for 48 cycles of `clk`, 53.3 ns,
  under the 60 ns minimum, and the X-after-reset check runs at 1.25 ns only;
  the bench is locked, and the change it needs is listed in
  `signoff/pending` (DR-24). The grade's limits files are the project's
  own, not locked (DR-26).
- Sign-off's drc reads 185 of the top's 925 windows, as the command samples
  a die of this size. Five draws (the release run's and seeds 1 to 4) all
  passed, but their joint coverage was not counted (`runs/release_1_1.rst`).
- The ECO's repair estimates the nets it makes or changes from placement
  (Steiner trees); at 900 MHz in r18 each round's estimate after repair
  was 44 to 49 ps better than its routed result, on paths through a long
  net with 107 loads, although the later rounds read the routed nets'
  extracted parasitics.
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
| `make top-eco` (after `make top-final`) | The timing ECO on the routed top in up to three rounds, flow variants `eco`, `eco2` and `eco3` (the last two only where the layout before misses the round's targets), each on sign-off's parasitics of the layout before it (`signoff run --only parasitics`), then the keep-out stage (`make top-keepout`); `make signoff-top` judges the keep-out stage's variant `keepout` |
| `make top-keepout` (after the ECO rounds) | Up to three passes on `eco3`: lists the signal nets nearer than 72 nm to a wide clock wire on M6 or M7 (`flow/common/wide_keepout.py`) and routes them again with obstructions beside those wires (`flow/common/eco_keepout.tcl`), as flow variant `keepout` |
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
