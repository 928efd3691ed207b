run,date,commit,stage,cells,area_um2,core_um,utilization_pct,wns_ps,tns_ps,accumulator_wns_ps,hold_ps,overflow,drc,note
trial-lanes,2026-12-23,3b5be2f+dirty,synthesis,82947,16969.4,,,-246.0,,,,,,"LANES 4/5/6/7/8 gave 74999/77814/82947/87592/92787 cells, 6 is nearest 85000"
place-1,2026-12-23,c7b2ef6+dirty,placement,87516,13248.1,186.62 x 155.52,64.5,-118.1,-26529.5,49.7,,,,"first real placement, no setup repair"
place-2,2026-12-23,3ebed96+dirty,placement,,,186.62 x 155.52,64.7,-205.8,-5035.0,65.0,-6.4,,,"setup repair reached +11.6 ps, legalization moved its buffers out of the lane regions"
place-3,2026-12-23,3ebed96+dirty,placement,,,186.62 x 155.52,,-112.6,-425.6,64.9,-6.4,,,"repair buffers join their region, history registers evicted from the channel that lanes 4 and 5 filled"
place-4,2026-12-23,b78fc21+dirty,placement,87722,13288.8,186.62 x 155.52,64.4,-22.4,-1657.5,16.4,-6.7,,,"lanes out of the history channel, strips for the macro interface registers"
place-5,2026-12-23,8681d6e,placement,87738,13364.7,186.62 x 155.52,64.7,10.4,0.0,80.4,-6.1,,,"reset synchronizer bypass rewritten so that rst_n no longer reaches the synchronous resets"
cts-1,2026-12-23,435900f+dirty,clock tree,,,186.62 x 155.52,,-155.4,-141410.5,,5.4,,,"setup repair after the tree also worked on the reset input paths, which no logic can close, and left the clk group at -155 ps"
cts-2,2026-12-23,435900f+dirty,clock tree,,19285,186.62 x 155.52,66,10.8,0.0,50.4,5.4,,,"reset inputs cut for the repair session only; path delay group -255.2 ps and asynchronous -77.7 ps from rst_n and hresetn remain"
route-1,2026-12-23,435900f+dirty,detailed route,,,186.62 x 155.52,,7.9,0.0,,5.9,43,9,"layer adjustments 0.4/0.3/0.15, overflow 42 on M6 under the macro band; 9 router violations where stacked srams abut"
route-2,2026-12-23,435900f+dirty,detailed route,98405,,186.62 x 155.52,,-7.2,-7.2,43.4,5.9,0,9,"M6 adjustment 0.05, no overflow; the same 9 violations at the sram abutments; setup at global route, no extraction"
route-3,2026-12-23,03e3725,detailed route,93114,13998.8,186.62 x 155.52,66.9,7.5,0.0,,7.0,0,0,"gap of 2.16 um between stacked srams, reset bounds from the mean arrival; extracted timing in the flow"
signoff-1,2026-12-23,03e3725,sign-off,93114,13998.8,186.62 x 155.52,66.9,17.2,,,0.1,0,0,"8 checks passed; srams on gated leaves failed gatesim, equiv, rtl and power; shift -2.6 ns on chain 16"
route-4,2026-12-23,1012854,detailed route,93495,13961.9,186.62 x 155.52,66.8,7.9,0.0,,7.0,0,0,"reset bypass kept as a kit gate, chain 16 on hclk, srams on ungated leaves, port buffers"
signoff-2,2026-12-23,1012854,sign-off,93495,13961.9,186.62 x 155.52,66.8,14.6,0.0,,-0.8,0,0,"24 checks passed; ir 2.63%, hold -0.8 ps at FF, clock slew 127 ps, scan enable slew 380 ps"
route-5,2026-12-23,3ac258d,eco,93932,13969.7,186.62 x 155.52,66.8,14.0,0.0,,8.7,0,0,"own sram leaf buffers, ECO stage on extracted parasitics, M8 and M9 at 10.8 um, outline frozen"
signoff-3,2026-12-23,3ac258d,sign-off,93932,13969.7,186.62 x 155.52,66.8,18.1,0.0,,8.3,0,0,"27 checks passed; 70 scan enable pins over the slew limit, unseen by the flow under case analysis"
route-6,2026-12-23,2dc9d5d,eco,94118,13970.6,186.62 x 155.52,66.8,9.9,0.0,,9.1,0,0,"scan enable and test mode trees repaired with the case lifted, 0 slew violators with the case lifted"
signoff-4,2026-12-23,2dc9d5d,sign-off,94118,13970.6,186.62 x 155.52,66.8,14.8,0.0,,8.3,0,0,"SIGNOFF PASS, 28 checks passed"
signoff-5,2026-12-23,d958d44,sign-off,94118,13970.6,186.62 x 155.52,66.8,14.8,0.0,,8.3,0,0,"SIGNOFF PASS on the head with its committed configuration, figures equal to signoff-4"
rtl-diag,2026-12-23,6838360,sign-off rtl check,94118,13970.6,186.62 x 155.52,66.8,,,,,,,"rtl check alone on the layout of 2dc9d5d: 2376 undecided points, all multiplier products and sums"
route-7,2026-12-23,4f446d7,eco,,,186.62 x 155.52,,10.6,0.0,,8.5,0,0,"RTL without x and unread registers, tree from the pin; 60.0 ps skew over all sinks at SS, over the limit"
trunk-1,2026-12-23,ac9d86c,eco,94811,14078.3,186.62 x 155.52,67.2,9.1,0.0,,8.1,0,0,"clock trunk on route-6's netlist: SS insertion 333.4 ps and skew 48.9 ps over all sinks, against 297.2 and 56.7"
route-8,2026-12-23,a8182d7,eco,95619,14166.0,186.62 x 155.52,67.5,7.2,0.0,,7.9,0,0,"new RTL with the trunk; SS insertion 338.4 ps and skew 59.8 ps over all sinks"
signoff-6,2026-12-23,a8182d7,sign-off,95619,14166.0,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"SIGNOFF PASS, 29 checks passed, rebuilt views equal; figures within 2% of the record, which was kept"
drc-seeds,2026-12-24,a8182d7,sign-off drc,95619,14166.0,186.62 x 155.52,67.5,,,,,,0,"drc check with seeds 2 to 5 on the GDS of signoff-6, 64 of 320 windows each, all passing"
signoff-7,2026-12-24,80f094a,sign-off,95619,14166.0,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"make signoff on a clean checkout: SIGNOFF PASS, 30 checks passed with the record compared to signoff-4; own checks, equivalence and views check pass"
release-1,2026-12-24,80f094a,sign-off release,95619,14166.0,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"signoff run --release on a clean checkout after make signoff: SIGNOFF PASS, 30 checks passed"
rtl-2,2026-12-24,0d1bd46,bench,,,,,,,,,,,"1.1 patch: new restart cases fail on the 1.0 clear rule (converge, 44956 failures) and pass on the 1.1 RTL, 12 runs in 15.1 s"
eco-1,2026-12-24,c568ab5,ECO,95625,14166.5,186.62 x 155.52,67.5,7.2,0.0,,7.9,0,0,"functional ECO on the 1.0 layout: 7 cells added, 1 removed, 5 fill removed, 25 nets rerouted, 956 clock nets equal; flow extraction"
signoff-8,2026-12-24,4c0f146,sign-off,95625,14166.5,186.62 x 155.52,67.5,11.9,0.0,,7.3,0,0,"first whole 1.1 sign-off with --record: 29 passed, frozen and grid failed and were mended (build/signoff/fix-1.1)"
signoff-10,2026-12-24,7bc5acc,sign-off,95619,14166.0,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"make signoff-1.0 on the 1.0 layout: SIGNOFF PASS, 30 checks passed, record 18 of 18 compared; every own check passed, clock judged on the sign-off's parasitics"
signoff-9,2026-12-24,7bc5acc,sign-off,95625,14166.5,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"make signoff on a clean checkout, release 1.1 by ECO: SIGNOFF PASS, 32 checks passed with frozen, faults and record; every own check passed"
release-1.1,2026-12-24,7bc5acc,sign-off release,95625,14166.5,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"signoff run --release of signoff/thc-1.1.toml on the clean checkout after make signoff: SIGNOFF PASS, 32 checks passed"
ci-1,2026-12-24,30fd600,test,95625,14166.5,186.62 x 155.52,67.5,7.2,0.0,,7.9,0,0,"make test through .ci/run on a clean clone with an empty HOME, alone on 15 cores: passed in 12.9 min; 1.0 and 1.1 views equal the committed ones; flow extraction"
signoff-11,2026-12-24,30fd600,sign-off,95625,14166.5,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"make signoff on a clean checkout on a second machine, alone: SIGNOFF PASS, 32 checks with frozen, faults and record; every own check passed; every figure as signoff-9; 51 min"
power-1,2026-12-24,30fd600,power,95625,14166.5,186.62 x 155.52,67.5,,,,,,,"power breakdown of release 1.1 from the instance table of signoff-11: 137.1 mW, 59.6 mW on the SRAM clock pins, 39.0 mW of it outside enabled cycles"
gate-1,2026-12-24,e37efd1,routing,93716,14044.7,186.62 x 155.52,67.0,14.5,0.0,,8.0,0,0,"first release 1.2 layout, macro clocks gated: LEF equal to 1.0, skew 29.9 ps at SS on the flow extraction, gate enables +70.8 ps; flow extraction"
power-2,2026-12-24,e37efd1,power,93716,14044.7,186.62 x 155.52,67.0,,,,,,,"power check alone on gate-1: 97.8 mW at SS (1.1: 137.1), SRAM clock pins 20.7 mW, IR 1.71% on VSS and 1.31% on VDD"
signoff-12,2026-12-24,f08c2ec,sign-off,95619,14166.0,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"make signoff-1.0 on a clean clone with an empty HOME: SIGNOFF PASS, 30 checks, record 18 of 18; every own check passed; 42 min"
signoff-13,2026-12-24,db07cfd,sign-off,95625,14166.5,186.62 x 155.52,67.5,11.9,0.0,85.3,7.3,0,0,"make signoff-1.1 on a clean clone with an empty HOME: SIGNOFF PASS, 32 checks with frozen, faults and record 18 of 18; every own check passed; every figure as signoff-9; 54 min"
signoff-14,2026-12-24,b78b214,sign-off,93716,14044.7,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,0,"make signoff (release 1.2) on a clean clone with an empty HOME: SIGNOFF PASS, 31 checks with the power goal (97.8 of 100 mW), 2 faults and record 18 of 18; every own check passed; 52 min"
release-1.2,2026-12-24,b78b214,sign-off release,93716,14044.7,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,0,"signoff run --release of signoff/thc-1.2.toml on the clean clone after make signoff: SIGNOFF PASS, 31 checks passed; 25 min"
ci-2,2026-12-24,7b38c8c,test,93716,14044.7,186.62 x 155.52,67.0,14.5,0.0,,8.0,0,0,"make test through .ci/run on a clean clone with an empty HOME, alone on 15 cores: passed in 18.7 min with the 1.2 stages; views of 1.0, 1.1 and 1.2 equal the committed ones; flow extraction of 1.2"
signoff-15,2026-12-24,e41de18,sign-off,93716,14044.7,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,0,"make signoff-1.2 (release 1.2 as released) on a clean clone with an empty HOME: SIGNOFF PASS, 31 checks, record 18 of 18; every own check passed"
eco-2,2026-12-24,37fb48f,ECO,93717,14044.8,186.62 x 155.52,67.0,14.5,0.0,,8.0,0,0,"release 1.2.1 hold ECO on the routed 1.2 layout: 1 HB2xp67 on the scan enable into 2 SE pins, 2 nets rerouted, every clock net equal; shift hold at FF -11.8 to +28.6 ps on the sign-off's parasitics"
mutants-3,2026-12-24,b78b214,mutants,,,,,,,,,,,"--seed 2 mutant draw on release 1.2: 27 of 30, 19 of 20; survivors 6, 14, 27, 93"
ir-1,2026-12-24,b78b214,power,,,,,,,,,,,"trace of the 1.2 VSS drop rise: 160 VSS rails east of capture_ram[3] and [8] fed from one end, the VSS strap at x 115.86 um missed by the rows"
readback-1,2026-12-24,6ddfd4e,views,,,,,,,,,,,"1.2.1 views read back in a parent: Liberty against flat at SS and FF in both modes, most optimistic +0.68 ps, most pessimistic -14.66 ps; constraints within 0.006 ps of the sign-off at every endpoint; abstract routed, 0 faults"
ci-3,2026-12-24,6ddfd4e,test,93717,14044.8,186.62 x 155.52,67.0,14.5,0.0,,8.0,0,0,"make test through .ci/run on a clean clone with an empty HOME: passed in 38.2 min beside a whole sign-off and the record run (under load), with the 1.2.1 ECO, proofs and abstract read-back"
signoff-16,2026-12-25,a0c9b89,sign-off,93717,14044.8,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,0,"make signoff (release 1.2.1) on a clean clone with an empty HOME: SIGNOFF PASS, 32 checks with frozen, goal, faults and record 18 of 18; every own check passed but views-check-bad, whose recipe copied the thc.sdc that 1.2.1 no longer writes (mended after, passed alone); 85.5 min"
signoff-17,2026-12-25,59a9afe,sign-off,93717,14044.8,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,0,"make signoff (release 1.2.1) on a clean clone with an empty HOME: SIGNOFF PASS, 32 checks with frozen, goal, faults and record 18 of 18; every own check passed with its bad inputs, the read-backs included (figures of readback-1 to the digit); make exited 0; 91.4 min alone"
release-1.2.1,2026-12-25,59a9afe,sign-off release,93717,14044.8,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,0,"signoff run --release of signoff/thc-1.2.1.toml on the clean clone after make signoff (signoff-17): SIGNOFF PASS, 32 checks passed; 30.6 min alone"
ci-4,2026-12-25,26c59ab,test,93717,14044.8,186.62 x 155.52,67.0,14.5,0.0,,8.0,0,0,"make test through .ci/run on a clean clone with an empty HOME, alone on 15 cores: passed in 20.8 min with the 1.2.1 steps (ECO, proofs, abstract read-back); route gate of 1.2.1 on the flow's extraction"
drc-seeds-1.2.1,2026-12-25,59a9afe,sign-off drc,93717,14044.8,186.62 x 155.52,67.0,,,,,,0,"drc check with seeds 2 to 5 on the 1.2.1 GDS of signoff-17, 64 of 320 windows each, all passing; with the default draw 197 distinct windows checked, 123 never"
ci-5,2026-12-25,487104b,test,93717,14044.8,186.62 x 155.52,67.0,14.5,0.0,,8.0,0,0,"make test through .ci/run on a clean clone with an empty HOME, alone on 15 cores: passed in 25.7 min with the document check and its bad input first and the two new bad inputs of the hold ECO selection; route gate of 1.2.1 on the flow's extraction"
eco-3,2026-12-25,64bbafd,ECO,93717,14044.8,186.62 x 155.52,67.0,14.5,0.0,,8.0,0,0,"grid ECO of release 1.2.2 on the routed 1.2.1 database by make RELEASE=1.2.2 eco gds grid-changes on 8 threads, 3 min 13 s: 158 of 160 VSS rails east of capture 3 and 8 carried over the strap at x = 115.86 um with a via stack to M5, 2 sites under clock wires left out, 80 signal nets displaced and 707 rerouted, 930 clock nets equal, 0 router violations; slack on the flow's extraction as 1.2.1"
record-1.2.2,2026-12-25,64bbafd,sign-off record,93717,14044.8,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,,"signoff run --record with the bench, size, constrained, exceptions, slack, power, routing and placement checks on the working build of 64bbafd: 16 figures of thc-1.2.2 written to runs/signoff.csv (commit c76d3aa)"
signoff-18,2026-12-25,06ef75d,sign-off,93717,14044.8,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,0,"make signoff (release 1.2.2) on a clean clone with an empty HOME: SIGNOFF PASS, 31 checks with frozen (M8 to V8 unchanged), goals (ir at most 1.5%), faults and record; lock N/A, the clone being outside the folder of the locked limits; every own check passed with its bad inputs; make exited 0; 143.6 min beside drc seeds, the release run and make test"
release-1.2.2,2026-12-25,06ef75d,sign-off release,93717,14044.8,186.62 x 155.52,67.0,17.9,0.0,84.4,7.4,0,0,"signoff run --release of signoff/thc-1.2.2.toml from a clone of 06ef75d beside the locked limits, on the build of signoff-18: SIGNOFF PASS, 32 checks passed, lock included; 38.1 min beside make test and drc seeds"
ci-6,2026-12-25,06ef75d,test,93717,14044.8,186.62 x 155.52,67.0,14.5,0.0,,8.0,0,0,"make test through .ci/run on a clean clone with an empty HOME: passed in 39.7 min beside the end of signoff-18, the release run and drc seeds, not alone; adds the grid ECO of 1.2.2 with its route gate and netlist comparison"
drc-seeds-1.2.2,2026-12-25,64bbafd,sign-off drc,93717,14044.8,186.62 x 155.52,67.0,,,,,,0,"drc check with seeds 2 to 40 on the 1.2.2 GDS of the working build of 64bbafd (equal to signoff-18's by strmcmp), 64 of 320 windows each, all passing; with the default draw of signoff-18, 40 draws checked 283 windows and 66 of the 73 windows that the grid ECO changed; 7 never, all mostly over macros"
rtl-3,2026-12-25,9019a1b,RTL,,,,,,,,,,,"the five mends of 1.3 on the 1.2 copy: write_skew and read_skew, lanes_update and lanes_spacing at two lanes, paused_stream, delay_drop and paced_steps each fail on the 1.2 RTL and pass on 1.3; lanes_spacing on the counters' mend alone (b432890) fails at spacings of 17 to 42 cycles with 35 writeback assertions"
layout-1.3,2026-12-25,8861ea8,routing,94238,14064.2,186.62 x 155.52,67.1,10.9,0.0,,8.2,0,0,"new layout of 1.3 in 3.3 min on 8 threads: 160 VSS rails of the lane channel fed in the grid stage, scan enable hold step after the global route (0 cells; 1 on the 1.2 source, where shift hold missed by 16.1 ps at FF without it); flow extraction"
record-1.3,2026-12-25,eb4d177+dirty,sign-off record,94238,14064.2,186.62 x 155.52,67.1,15.3,0.0,62.7,8.2,0,0,"signoff run --record of signoff/thc-1.3.toml on the working build (source of 9019a1b): every check passed but rebuilt, whose views were written beside it; 16 figures of thc-1.3 written to runs/signoff.csv (commit c43839e); drop 1.35% VDD, 1.19% VSS, 97.514 mW, mutants 28/30 and 15/20"
ci-7,2026-12-25,c43839e,test,94238,14064.2,186.62 x 155.52,67.1,10.9,0.0,,8.2,0,0,"make test through .ci/run on a clean clone with an empty HOME: passed in 12.3 min with release 1.3 alone (mends both ways, layout, route gate, proofs, abstract read-back), beside the start of a whole sign-off"
signoff-19,2026-12-26,8861ea8,sign-off,94238,14064.2,186.62 x 155.52,67.1,15.3,0.0,62.7,8.2,0,0,"make signoff (release 1.3) on a clean clone beside the locked limits with an empty HOME: SIGNOFF PASS, 31 checks with lock, goals (97.514 mW, 1.35% drop), faults, rebuilt and record 18 of 18; every own check passed with its bad inputs, the mends' benches on 1.3 and failing on the 1.2 RTL, the read-backs; make exited 0; 99.6 min"
release-1.3,2026-12-26,8861ea8,sign-off release,94238,14064.2,186.62 x 155.52,67.1,15.3,0.0,62.7,8.2,0,0,"signoff run --release of signoff/thc-1.3.toml on the build of signoff-19: SIGNOFF PASS, 31 checks passed, lock included; 29.8 min beside the end of signoff-19"
ci-8,2026-12-26,a1a4b59,test,94238,14064.2,186.62 x 155.52,67.1,10.9,0.0,,8.2,0,0,"make test through .ci/run on a clean clone with an empty HOME: passed in 15.4 min beside four drc draws"
drc-seeds-1.3,2026-12-26,8861ea8,sign-off drc,94238,14064.2,186.62 x 155.52,67.1,,,,,,0,"drc check with seeds 2 to 5 on the 1.3 GDS of signoff-19, 64 of 320 windows each, all passing; with the default draw 200 distinct windows checked, 120 never"
ci-9,2026-12-26,29faff5,test,94238,14064.2,186.62 x 155.52,67.1,10.9,0.0,,8.2,0,0,"make test through .ci/run on a clean clone with an empty HOME: passed in 13.9 min alone, after the documents' correction of the reset's transfer outcomes"
