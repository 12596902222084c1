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

![Top level, routed (release 1.2, 800 MHz)](runs/bpu_routed.png)

The 800 MHz grade is **signed off in release 1.2**, commit `d714d48`
(`runs/release_1_2.rst`). Its layouts come from r19, one `make signoff` of
a clean clone of `dc56a66` (4 h 36 min, beside the 900 MHz run);
`d714d48` changes only `signoff/pending` (two rows that no marker stood
under any more) and records, and on it `make signoff-top`, the checks that
read sign-off's outputs and `make handoff` ran again on the same
databases. Both levels give SIGNOFF PASS: the partition `bpu_part` with 28
checks and the top `bpu` with 29, and every project check passes.
`signoff run --release` gives SIGNOFF PASS at both levels (29 and 30
checks, record among them). Release 1.1 (`0e216ba`) was the one before.

The 900 MHz grade is **not signed off**. It is built by `make signoff
GRADE=900` (`doc/plan.rst`, 900 MHz grade). In r19 of `dc56a66` its
partition gives SIGNOFF PASS and its top SIGNOFF FAIL: setup -35.5 ps at SS
(73 endpoints from `req_valid` into the history's lookup weight index
registers), the miss that whole runs r14, r17 and r18 also had, each with a
different fix. The misses are listed in `signoff/pending`. The grade needed
two RTL changes, which both grades carry: the history's fold source
selects on copies of `port_valid`, and the update port register's fields
take a clock gate of their own, open while `upd_valid` is 1.

## Targets and results

### The 800 MHz grade (release 1.2)

Figures come from the release 1.2 run (`runs/release_1_2.rst`): r19, `make
signoff` of a clean clone of `dc56a66`, which ran both levels to GDS, the
timing ECO and the keep-out stage, `signoff run` of each level and every
project check, with the top's sign-off and the checks that read its outputs
run again at `d714d48` on the same databases (recorded in
`runs/signoff.csv`). SRAM-based figures are estimates, because the SRAMs
have only abstract and typical-only timing views; so are figures that rest
on the sensor's views.

| Target | Limit | Result | Source |
|---|---|---|---|
| Prediction latency | at most 6 cycles | 5 cycles | bench, every run |
| Requests accepted back to back | 100% | 100% | bench `workload` |
| Updates refused at 3 requests in 4 cycles, 1 update in 10 | 0 | 0 | bench `workload` |
| Partition sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | PASS (28 checks): setup +163.8 ps (SS), hold +6.2 ps (FF), clock slew 40.5 ps (TT), skew 54.5 ps, port skew 11.6 ps | release 1.2 |
| Partition static IR drop | 0.5% share of 2% | 0.37% | release 1.2 |
| Partition power on the workload, SRAMs at 1.2 mW | | 16.2 mW | release 1.2 |
| Top sign-off, every check, both modes, SS/TT/FF, extracted | SIGNOFF PASS | PASS (29 checks): setup +11.4 ps (SS), hold +13.0 ps (SS) and +15.0 ps (FF), port skew 31.6 ps, clock slew 28.2 ps (TT), worst data slew 319.4 ps (SS, at `_28822_/Y`, limit 320 ps), 0 routing and 0 drc markers | release 1.2 |
| Top static IR drop | 1.5% share of 2% | 0.80% | release 1.2 |
| Static IR at the sensor's pins (own check) | at most 1% | 0.38% | `make check-layout`, release 1.2 |
| Top power on the workload | | 81.07 mW | release 1.2 |
| Flat timing, both levels, every partition copy, extracted (own check) | met | PASS: setup +11.4 ps, hold +7.7 ps | `make check-flat-timing`, release 1.2 |
| Scan shift (own check) | every chain shifts, longest within 10% of the mean | PASS: partition 4 chains of 439 flops; top 20 chains of 34 to 565 flops | `make check-scan`, release 1.2 |
| Die outline (own check) | 3:2 within 0.2%; area at most 86,700 um2 | 360.288 x 240.256 um, 1.4996 (0.03%), 86,561 um2 | `make check-layout`, release 1.2 |
| Clock-path slew, every pin of both trees, each corner and mode (own check) | 75 ps (SDC) | PASS: top 48.8 ps at SS at a bimodal SRAM's clock buffer output (34.4 ps TT, 33.1 ps FF), partition 51.0 ps | `make check-layout`, release 1.2 |
| Clock insertion and skew by group (own check) | none stated | unit at SS 409 to 491 ps, 81 ps over every clk register and SRAM, partitions' own registers included; top registers 66 ps | `make check-layout`, release 1.2 |
| Utilization, SLVT share (own check) | 54% start (partition); 25% | partition 53.8% start, 55.4% final; top 87.8% start, 88.5% final; SLVT 17.0% partition, 10.5% top, 15.0% of all cells | `make check-layout`, release 1.2 |
| Sensor halo (own check) | no cells, no signals below M5 | PASS: 0 cells, 0 signal shapes on M1 to M4 | `make check-layout`, release 1.2 |
| Idle-to-full standard-cell power (own check) | at most 15% | PASS: 12.0% (idle 3.484 mW, full 29.025 mW at TT) | `make check-idle-power`, release 1.2 |
| No control output unknown after reset (own check, RTL) | none unknown | PASS: 4 outputs known from cycle 2 | `make check-x-reset`, release 1.2 |
| Top routing | 0 markers | 0 markers (sign-off routing check passes) | release 1.2 |
| Cells | about 103,000 | 112,051 routed (4 x 19,313 + 34,799) | release 1.2 |
| SRAMs | 43 | 43 | RTL |
| RTL line and branch coverage | 90% | top 99.2% and 99.1%, partition 98.5% and 98.5% (sign-off coverage check, and in CI) | release 1.2 |
| Mutants caught | 85% and 70% | top 96.7% (control 95.0%), partition 90.0% (control 85.0%); survivors in `doc/verification.rst` | release 1.2 |

### The 900 MHz grade

![Top level at 900 MHz, routed (r19)](runs/bpu_routed_900.png)

Figures of r19 at 900 MHz (`runs/grade900_runs.rst`, `runs/release_1_2.rst`):
`make signoff GRADE=900 ROUTE_THREADS=8` of commit `dc56a66` from a clean
clone, started at 20:39Z on 2026-12-27 beside the 800 MHz run of the same
commit. Limits are those of `signoff/bpu_900.limits.toml` and
`signoff/bpu_part_900.limits.toml`, the locked text with the grade's period
and shares (`doc/plan.rst`, 900 MHz grade).

| Target | Limit | Result at 900 MHz | Source |
|---|---|---|---|
| Bench at 1.111 ns: latency, back to back, refused updates | 6 cycles, 100%, 0 | 5 cycles, 100%, 0 | sign-off bench, r19 |
| Partition sign-off | SIGNOFF PASS | PASS (`bpu_part_900`, 28 checks): setup +75.4 ps (SS), hold +8.6 ps (FF), 18.19 mW | r19 |
| Top sign-off | SIGNOFF PASS | FAIL (`bpu_900`, 27 checks pass): setup -35.5 ps (SS, 73 endpoints, `req_valid` to `u_history.lookup_weight_index`; open in `signoff/pending`), +88.6 ps (TT), +148.0 ps (FF); hold +15.6 ps (SS), +14.3 ps (FF); routing: no marker (the routing check run again alone, after the run's own reading was cut short by a memory kill; it failed only on the pending rows of r18's markers, now removed) | r19 |
| Top static IR, power | 1.5% | 0.79%, 91.1 mW (SRAMs at 1.35 and 2.8125 mW, estimates) | r19 |
| Top clock | 75 ps clock-path slew (SDC), port skew 55.6 ps | clock slew 27.2 ps (TT, register pins), insertion 442 ps, skew 74.3 ps, port skew 44.3 ps | r19 |
| drc, lvs, crossings | pass | pass | r19 |
| Flat timing, both levels (own check) | met | FAIL: setup -35.5 ps (sign-off's path, 73 endpoints), hold +13.2 ps | `make check-flat-timing`, r19 |
| Scan shift (own check) | every chain shifts | PASS: partition 4 chains of 439, top 20 chains of 34 to 565 | `make check-scan`, r19 |
| Layout targets (own check) | 12 of 12 | PASS: clock-path slew 49.1 ps at SS (75 ps), skew over every clk register and SRAM 78 ps at SS, SLVT 15.18% of all cells, sensor IR 0.402%, outline, halo, utilization | `make check-layout`, r19 |
| Idle-to-full standard-cell power (own check) | at most 15% | PASS: 12.0% (idle 3.921 mW, full 32.739 mW at TT) | `make check-idle-power`, r19 |
| No control output unknown after reset (own check, RTL) | none unknown | PASS (at 1.25 ns) | `make check-x-reset`, r19 |
| Hand-off views | built into the grade's folder | built into `build/grade900/handoff` | `make signoff GRADE=900`, r19 |
| Cells | | 34,978 top, 19,211 a partition | r19 |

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
- Sign-off of both levels at 800 MHz: SIGNOFF PASS for `bpu_part` and
  `bpu`, with every project check passing and the sensor's `sensor_clk` arcs
  met in sign-off's setup and hold (release 1.2, as in release 1.1), and
  `signoff run --release` passing at both levels.
- Spacing beside the wide clock wires: main routes the inner clock nets on
  M6 and M7 at 96 nm (the wide rule), where the LEF wants 72 nm from any
  shape, and the detailed router left a few default-width neighbours at
  64 nm. The keep-out stage at the end of `make top-eco` lists the signal
  nets nearer than 72 nm and routes them again with obstructions beside the
  wide wires; in r19 it left no marker at 800 MHz (10 nets, one pass)
  and none at 900 MHz (30 nets, one pass; sign-off's routing check run alone).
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
- The 900 MHz grade is not signed off: its top misses setup by 35.5 ps at
  SS (r19, 73 endpoints), all on `req_valid` into the history's lookup
  weight index registers: the input's budget counts from a port register
  of the port gate's tree (473.1 ps in r18) while those registers are
  clocked at 414.1 ps, and the ECO's slew repair put a BUFx24 on the request
  enable's branch to 107 loads whose routed net is slower than the repair
  estimated. Four whole runs with different fixes have missed the grade
  (r14; r17, stopped in its ECO at -23.86 ps; r18; r19, which repeated r18's
  timing and added the keep-out stage); the misses are listed in
  `signoff/pending`. Not tried: useful skew on those registers' clock
  leaves, or a register stage on the request enable's fan-out.
- At 900 MHz the bench holds both resets for 48 cycles of `clk`, 53.3 ns,
  under the 60 ns minimum, and the X-after-reset check runs at 1.25 ns only;
  the bench is locked, and the change it needs is listed in
  `signoff/pending` (DR-24). The grade's limits files are the project's
  own, not locked (DR-26).
- Sign-off's drc reads 185 of the top's 925 windows, as the command samples
  a die of this size. Five draws on release 1.1 (the release run's and seeds
  1 to 4) all passed, but their joint coverage was not counted
  (`runs/release_1_1.rst`); release 1.2's layout was read with the default
  draw only.
- Release 1.2's worst data slew is 319.4 ps at SS against the 320 ps limit
  (release 1.1: 293.8 ps), a thin margin to watch when the top is routed
  again.
- The keep-out stage's detailed route keeps iterating on violations between
  an end obstruction and a clock net's own wire, which go away with the
  obstructions (1 at 800 MHz, 2 at 900 MHz in r19), so it runs to its last
  iteration; and its DRT-1231 retry repeats the ECO route's
  (`flow/common/eco_route.tcl`) rather than sharing it.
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

Version 1.2 is the 800 MHz grade of commit `d714d48`
(`runs/release_1_2.rst`). Its layouts come from r19, `make signoff` from a
clean clone of `dc56a66`, whose flow inputs `d714d48` leaves unchanged (it
removes two rows of `signoff/pending` and adds records); on `d714d48` the
top's sign-off, the checks that read sign-off's outputs and `make handoff`
ran again on those databases, then `signoff run --release` on each level.
`git checkout d714d48 && make signoff ROUTE_THREADS=7` rebuilds it (r19's
thread count; the Makefile's default is 14). The 900 MHz grade of the same
commit is not signed off. The commits after `d714d48` change only records,
documents and the 900 MHz grade's rows of `signoff/pending`.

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
