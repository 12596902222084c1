run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,area_um2,utilization_pct,slvt_pct,record
part-1,bpu_part,3_place (pins on M4 and M6),+188.0,0.0,-23.9 (ideal clock),0 (trial global route),2014.5,54,20.8,bpu_part_channels.rst
top-1,bpu,2_2 macro placement (MPL-0005),,,,,,,,bpu_mirrored_pins.rst
part-2,bpu_part,3_place (pins on M4),+187.3,0.0,-23.9 (ideal clock),0 (trial global route),2014.7,54,20.9,bpu_part_channels.rst
top-2,bpu,3_5 detailed placement (DPL-0034),,,,,,,,bpu_top_legalization.rst
top-3,bpu,3_5 detailed placement (DPL-0033),,,,,,,,bpu_top_legalization.rst
top-4,bpu,3_place,-13.3,-13.3,-2.0 (ideal clock),overflow (trial route stopped),3884.6,89 (partitions as macros),16.4,bpu_top_place.rst
part-3,bpu_part,3_place (results within 16 um of the centre end),+128.4,0.0,-21.8 (ideal clock),0 (trial global route),1997.9,54,20.7,bpu_top_congestion.rst
top-5,bpu,3_place (old RTL on part-3 views),-566.4,-55575.7,-2.3 (ideal clock),12933 after 3 passes (stopped),3995.3,89 (partitions as macros),16.1,bpu_top_rewind.rst
top-6,bpu,3_place (one-hot rewind select),+43.9,0.0,-2.2 (ideal clock),2419 after 3 passes (stopped),4150.3,90 (partitions as macros),9.6,bpu_top_congestion.rst
top-7,bpu,3_place (column 60.48 um; die 362.88 x 237.696),+21.1,0.0,-2.8 (ideal clock),0 (global route to the end),4088.0,88 (partitions as macros),9.7,bpu_top_congestion.rst
part-cts,bpu_part,4_cts (macro tree kept; buffer at each SRAM gate),+128.8,0.0,+18.3 (FF),,2265,,,bpu_part_clock_tree.rst
part-route,bpu_part,5_route (0 router violations),+113.6,0.0,+17.7 (FF),0,2274,56.0,,bpu_part_global_route.rst
part-signoff-1,bpu_part,6_final; signoff timing; layout; drc; lvs: all pass but electrical (2 scan_out ports without buffer); power 22.2 mW; IR 0.36%,+126.6,0.0,+6.5 (FF),0,2274,56.0,,bpu_part_routed.rst
part-4,bpu_part,3_place (scan_out port buffers; falling-edge flops first),+126.4,0.0,-21.7 (ideal clock),,1998.1,54,20.7,bpu_part_signoff.rst
part-signoff-2,bpu_part,6_final; full signoff run: SIGNOFF PASS (27 checks); power 16.2 mW with SRAMs at 1.2 mW; IR 0.36%,+134.0,0.0,+6.0 (FF),0,2275.4,55.5,17.0,bpu_part_signoff.rst
top-8,bpu,5_1_grt (root buffers; gates beside macros; branch buffers moved; HB hold cells),-62.8,-1298.1,-13.0 (FF),0,4582.3,,,bpu_top_routed.rst
top-8-route,bpu,5_2_route in progress (72 router markers after 15 iterations),,,,,,,,bpu_top_routed.rst
top-9,bpu,6_final (update pins spread; rail above the halo; register trees balanced; repair after global route; 1 router marker),-53.2,-577.0,-1.6 (FF),0,4595.0,,8.4,bpu_top_signoff.rst
top-signoff-1,bpu,full signoff run: SIGNOFF FAIL (24 pass; routing ir slack clocks electrical fail); power 79.85 mW; IR 2.28%,-53.2,-624.2,-1.6 (FF),0,4595.0,87.9,8.4,bpu_top_signoff.rst
top-eco-1,bpu,ECO on top-9's 6_final (17 slew buffers; 71 resized; 70 hold cells; 6 overlapping cells),-4.3,-8.4,,0,,,,bpu_top_signoff.rst
top-signoff-2,bpu,full signoff run of top-eco-1: placement routing lvs fail (6 overlaps; 3 shorts); not the top's result,-0.35,-0.5,met (FF),0,,,,bpu_top_signoff.rst
part-5,bpu_part,6_final (149.472 x 113.940 um for the 3:2 die; clock port buffered; 0 router markers),+160.6,0.0,,0,2268.1,55.9,,bpu_outline.rst
part-signoff-3,bpu_part,full signoff run of part-5: SIGNOFF PASS (28 checks); power 16.2 mW; IR 0.37%,+163.8,0.0,+6.2 (FF),0,2268.1,55.9,,bpu_outline.rst
clk-study,bpu,4_cts on top-9's placement: tree builder variants A to C and the own trees E to E5,,,,,,,,bpu_top_clock_tree.rst
top-10,bpu,5_1_grt (3:2 die; new grid; own clock trees; scan over 19 clk chains),-35.4,-35.4,+16.1 (FF),0,4706.7,89,,bpu_top_clock_tree.rst
top-10-route,bpu,6_final of top-10 (0 router markers after 8 passes; no marker at the sensor's pins),-33.3,-307.6,-0.3 (FF),0,4706.7,88.4,8.4,bpu_top_3x2.rst
top-signoff-3,bpu,full signoff run of top-10's base variant (not recorded): SIGNOFF FAIL (21 pass; equiv rtl crossings mended since; setup at the update gate; 50 slew pins); IR 0.70%; port skew 32.8 ps; power 81.81 mW,-33.5,-312.5,+3.6 (FF),0,4706.7,88.4,8.4,bpu_top_3x2.rst
top-eco-2,bpu,ECO on top-10 with HB cells open to every repair (an HB1xp67 wire buffer at 484 ps of slew); sign-off stopped,-114.0,-453.5,met (FF),0,,,,bpu_top_3x2.rst
top-eco-3,bpu,ECO on top-10 (update gate to LVT; HB cells for hold only; 72 cells; 0 markers),-11.4,-55.0,met (FF),0,4709.7,,,bpu_top_3x2.rst
top-signoff-4,bpu,full signoff run of top-eco-3: SIGNOFF OPEN (27 pass; slack and electrical open); IR 0.70%; power 81.81 mW,-19.6,-177.3,+11.2 (FF),0,4709.7,88.4,8.4,bpu_top_3x2.rst
top-eco-4,bpu,two ECO rounds on top-10 (update gate to LVT then SLVT); sign-off parasitics slack clocks electrical only: 1 setup endpoint; 5 slew pins,-6.7,-6.7,+12.0 (FF),0,,,,bpu_top_gate_copies.rst
top-11,bpu,6_final on top-10's placement with four copies of the update and prediction gates (left out of the flow) (0 router markers; root net at 95.7 ps of slew),-25.8,,,0,,,,bpu_top_gate_copies.rst
top-12,bpu,5_1_grt of top-11 with the copies on their own trees (worst clock load 79.4 ps on a register leaf),-2.0,-2.0,+2.8 (FF),0,4697.4,,,bpu_top_gate_copies.rst
release-1.0,bpu,make signoff of 30461a7 from a clean clone: partition SIGNOFF PASS; top SIGNOFF FAIL (stale setup row; 4 slew pins); flat timing met,+7.8,,+4.1 (SS),0,4704.1,88.4,8.5,release_1_0.rst
rel-eco-2,bpu,one round of the current ECO on the release's eco database; sign-off parasitics slack clocks electrical placement routing only: no slew pin over; 2 split nets without parasitics (name clash),+7.5,,+9.5,0,4704.8,,,bpu_top_gate_copies.rst
run-ea7551d,bpu,make signoff of ea7551d from a clean clone: partition SIGNOFF PASS; top to 6_final then the ECO stopped (DRT-1231); figures at 5_1_grt,-32.7,-32.7,+14.0 (FF),0,4719.2,,,bpu_top_clock_ndr.rst
dev-45-50,bpu,6_final of the release placement at 6 threads read with sign-off's parasitics; update gate enable -30.7 ps (release 1.0 +7.6),-33.3,,+1.4,0,,,,bpu_top_clock_ndr.rst
grt-rep60,bpu,5_1_grt with the repeater limit at 60 ps (update tree top node 81.4 ps),-12.4,-16.2,+18.4 (FF),0,4706.0,,,bpu_top_clock_ndr.rst
grt-gate-latest,bpu,4_1_cts only: gated trees delayed to the latest tree's mean (enable worse before repair; stopped),,,,,,,,bpu_top_clock_ndr.rst
grt-ndr,bpu,5_1_grt with all 846 inner clock nets at double width and spacing; detailed route stopped after its first pass with 22987 violations,-0.0,-0.0,+20.0 (FF),0,4696.8,,,bpu_top_clock_ndr.rst
grt-ndr-long,bpu,5_1_grt with the 55 inner clock nets over 30 um at double width and spacing on M4 to M7 (update gate enable +0.7 ps),-5.5,-5.5,+14.1 (FF),0,4699.9,,,bpu_top_clock_ndr.rst
eco1-ea7551d,bpu,one ECO round on run-ea7551d's 6_final (routed in a second session after DRT-1231); sign-off parasitics slack electrical clocks routing placement only: update gate enable only,-30.3,-30.3,+12.6 (FF),0,4725.3,,,bpu_top_clock_ndr.rst
run-7af3c35,bpu,make signoff of 7af3c35 from a clean clone: partition SIGNOFF PASS; top stopped in detailed routing after iteration 4 with dev6's counts; figures at 5_1_grt,-5.5,-5.5,+14.1 (FF),0,4699.9,,,bpu_top_clock_ndr.rst
dev6-route,bpu,detailed route of grt-ndr-long stopped after iteration 10 with 111 violations (108 RECTONLY on M4 and M5),,,,,,,,bpu_top_clock_ndr.rst
grt-ndr-upper,bpu,5_1_grt with the wide rule on M6 and M7 only,-2.4,-2.4,+14.6 (FF),0,4713.8,,,bpu_top_clock_ndr.rst
grt-ndr-space,bpu,5_1_grt with double width on M6 and M7 and double spacing on M4 to M7,-48.9,-216.8,+18.2 (FF),0,4712.3,,,bpu_top_clock_ndr.rst
route-ndr-upper,bpu,5_route of grt-ndr-upper: 0 violations after iteration 6,,,,0,,,,bpu_top_clock_ndr.rst
grt-seg60,bpu,5_1_grt with the wide rule on M6 and M7 and the gated trees' segments to 60 um (update enable +16.7 ps and prediction enable +33.3 ps against grt-ndr-upper by probe); detailed route in its second iteration when stopped,-0.0,-0.0,+14.4 (FF),0,4695.2,,,bpu_top_clock_ndr.rst
eco1-ndr-upper,bpu,one ECO round on route-ndr-upper's final layout: the ECO's own figures after repair (setup +10.2 ps and hold +10.0 ps); its detailed route at 1723 violations after iteration 0 when stopped,,,,,,,,bpu_top_clock_ndr.rst
run-f1a3c51,bpu,make signoff of f1a3c51 from a clean clone at 4 and 8 threads: partition SIGNOFF PASS; top routed in detail clean after iteration 7 (5_2_route.odb identical to dev9-route's); stopped in fill because two ECO rounds would have run past the session; figures at 5_1_grt,-0.0,-0.0,+14.4 (FF),0,4695.2,,,bpu_top_run_time.rst
dev9-route,bpu,5_route of grt-seg60 at 6 threads: 0 violations after iteration 7,,,,0,,,,bpu_top_run_time.rst
eco1-seg60,bpu,one ECO round on dev9-route's final layout and a full signoff run: slack passes; drc (M6.W.3 at the double-width clock wires) clocks (66.85 ps at TT on 3 register clock pins) and electrical (3 data pins over 320 ps) fail,+10.3,,+9.7 (worst corner),0,4700.2,,,bpu_top_run_time.rst
eco2-seg60,bpu,second ECO round's repair on eco1-seg60 (before: setup +10.3 ps and hold +11.1 ps and 3 slew pins); its split of the scan input's net did nothing (STA-0363); stopped in its detailed route,,,,,,,,bpu_top_run_time.rst
grt-leafspan,bpu,5_1_grt with register leaves over 45 um split at their widest gap,-1.7,-1.7,+15.3 (FF),0,4696.8,,,bpu_top_run_time.rst
grt-leafspan-3w,bpu,5_1_grt with the split leaves and the wide clock rule at three times the minimum width (update enable +14.8 ps and prediction enable +12.6 ps by probe),-1.0,-1.0,+15.1 (FF),0,4696.2,,,bpu_top_run_time.rst
route-leafspan-3w,bpu,5_2_route of grt-leafspan-3w at 14 threads: 0 violations after iteration 6 in 50 min,,,,0,,,,bpu_top_run_time.rst
release-1.1,bpu,make signoff of 0e216ba from a clean clone at 4 and 14 threads: both levels SIGNOFF PASS and every project check passes,+10.4,0.0,+10.5 (FF),0,4701.4,88.4,8.4,release_1_1.rst
g900-trial-place,bpu_part,3_place of 870d8c4 at 1111 ps (GRADE=900),+96.7,0.0,,,1995.8,,20.8,grade900_trial.rst
g900-trial-place,bpu,3_place of 870d8c4 at 1111 ps: one failing endpoint (scan_in[19] counted from clk),-237.0,-237.0,,,4127.4,,9.6,grade900_trial.rst
g900-trial-release,bpu_part,release 1.1's 6_final timed at 1111 ps with sign-off's SS parasitics,+68.0,,,,,,,grade900_trial.rst
g900-trial-release,bpu,release 1.1's eco2 6_final timed at 1111 ps with sign-off's SS parasitics: 246 clock-skew and 317 port endpoints,-128.6,,,,,,,grade900_trial.rst
r12-900,bpu_part,make signoff GRADE=900 of 6f33ddd: partition SIGNOFF PASS (bpu_part_900),+75.4,0.0,+8.6 (FF),0,,,,grade900_runs.rst
r12-900,bpu,make signoff GRADE=900 of 6f33ddd: 3_place then 4_cts with the update gate's enable at -123.5 ps after repair; stopped,-123.5,,,,4380.1,,8.1,grade900_runs.rst
r12-800,bpu,make signoff of 6f33ddd: 3_place +4.3 ps then 4_cts with the update gate's enable at -72.3 ps and hold repair cut short at 96 buffers; stopped,-72.3,,,,4352.3,,8.2,grade900_runs.rst
r14-800,bpu_part,make signoff of cd2a8c4: partition SIGNOFF PASS,+163.8,0.0,+6.2 (FF),0,,,,grade900_runs.rst
r14-800,bpu,make signoff of cd2a8c4: 3_place +63.1 ps; 4_cts +3.0 ps; 5_1_grt +0.3 ps; stopped at detailed route,+0.3,,,0,4146.1,,12.3,grade900_runs.rst
r14-900,bpu_part,make signoff GRADE=900 of cd2a8c4: partition SIGNOFF PASS (bpu_part_900),+75.4,0.0,+8.6 (FF),0,,,,grade900_runs.rst
r14-900,bpu,make signoff GRADE=900 of cd2a8c4 with the second ECO round run again by cb5a215: SIGNOFF FAIL (shift hold at scan_out[19]; stale crossing entry; 2 M6 spacing markers),+6.7,0.0,-26.9 (FF; shift),0,,,,grade900_runs.rst
t15-900,bpu,top placement and clock tree of cf65412 at 1111 ps on r14's routed partition: 4_cts with u_port_clock_gate's enable at -65.6 ps after repair (upd_valid's buffer 122 um from its pin); +47.3 ps with the buffer moved,-65.6,,,,,,,grade900_runs.rst
r15-900,bpu_part,make signoff GRADE=900 of ed58ef6: stopped in the partition's routing after t15,,,,,,,,grade900_runs.rst
r15-800,bpu_part,make signoff of ed58ef6: stopped in the partition's routing after t15,,,,,,,,grade900_runs.rst
r16-900,bpu_part,make signoff GRADE=900 of b805370: partition SIGNOFF PASS (bpu_part_900),+75.4,0.0,+8.6 (FF),0,,,,grade900_runs.rst
r16-900,bpu,make signoff GRADE=900 of b805370: 3_place +5.8 ps; 4_cts +0.01 ps; global route stopped on GRT-0228 (wide clock rule at 72 nm spacing),+0.0,,,,,,,grade900_runs.rst
r16-800,bpu_part,make signoff of b805370: partition SIGNOFF PASS,+163.8,0.0,+6.2 (FF),0,,,,grade900_runs.rst
r16-800,bpu,make signoff of b805370: 4_cts +2.1 ps; global route stopped on GRT-0229 (wide clock rule at 72 nm spacing),+2.1,,,,,,,grade900_runs.rst
r17-900,bpu_part,make signoff GRADE=900 of 104c02d: partition SIGNOFF PASS (bpu_part_900),+75.4,0.0,+8.6 (FF),0,,,,grade900_runs.rst
r17-900,bpu,make signoff GRADE=900 of 104c02d: 3_place +5.8 ps; 5_1_grt -0.5 ps; base routed -43.0 ps; ECO round 1 -99.75 ps (a hold buffer on upd_repair's shared input path); ECO round 2 -23.86 ps (flow extraction); stopped before sign-off,-23.86,,+14.6,0,,,,grade900_runs.rst
r17-800,bpu_part,make signoff of 104c02d: partition SIGNOFF PASS,+163.8,0.0,+6.2 (FF),0,,,,grade900_runs.rst
r17-800,bpu,make signoff of 104c02d: 3_place +44.8 ps; 4_cts +2.1 ps; 5_1_grt +1.2 ps; stopped at detailed route,+1.2,,,0,,,,grade900_runs.rst
r18-900,bpu_part,make signoff GRADE=900 of 6041a94: partition SIGNOFF PASS (bpu_part_900),+75.4,0.0,+8.6 (FF),0,,,17.1,grade900_runs.rst
r18-900,bpu,make signoff GRADE=900 of 6041a94: base routed -43.0 ps; ECO rounds -33.81/-39.07/-34.17 ps (flow); sign-off FAIL: setup -35.0 ps (72 endpoints) and 61 M6/M7 spacing markers; project checks pass but flat timing,-35.0,-1475,+13.1 (FF),0,,88.5,10.9,grade900_runs.rst
r18-800,bpu_part,make signoff of 6041a94: partition SIGNOFF PASS,+163.8,0.0,+6.2 (FF),0,,,,grade900_runs.rst
r18-800,bpu,make signoff of 6041a94: base routed -37.1 ps; ECO rounds -32.89/+10.41 ps; sign-off FAIL on 20 M6/M7 spacing markers only (setup +10.4 ps); every project check passes,+10.4,0.0,+13.0 (SS),0,,,,grade900_runs.rst
r18-800-keepout,bpu,keep-out stage of dc56a66 on r18's 800 MHz eco3 layout (4 threads): 10 nets in one pass; signoff --only routing and slack PASS (0 markers),+11.4,,+13.0 (SS),0,,,,grade900_runs.rst
r19-800,bpu_part,make signoff of dc56a66: partition SIGNOFF PASS (--release PASS at d714d48),+163.8,0.0,+6.2 (FF),0,,55.4,17.0,release_1_2.rst
r19-800,bpu,make signoff of dc56a66 with sign-off again at d714d48 (pending rows only): keep-out stage cleared the 20 spacing markers; SIGNOFF PASS and --release PASS; every project check passes (release 1.2),+11.4,0.0,+13.0 (SS),0,,88.5,10.5,release_1_2.rst
r19-900,bpu_part,make signoff GRADE=900 of dc56a66: partition SIGNOFF PASS (bpu_part_900),+75.4,0.0,+8.6 (FF),0,,,17.1,grade900_runs.rst
r19-900,bpu,make signoff GRADE=900 of dc56a66: keep-out stage cleared the 61 spacing markers (routing check run alone); sign-off FAIL on setup -35.5 ps (73 endpoints); project checks pass but flat timing,-35.5,-1510,+14.3 (FF),0,,88.7,10.9,grade900_runs.rst
