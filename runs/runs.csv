run,date,commit,stage,N,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth_n32,2026-12-25,6d5fc9e,synthesis,32,0.10,0.00,,,,245342,12417,scratch build; 11612 without buffers and ties; slack by the synthesis estimate
synth_n64,2026-12-25,6d5fc9e,synthesis,64,0.01,0.00,,,,344107,18943,RTL default; 17761 without buffers and ties; slack by the synthesis estimate
synth_n128,2026-12-25,6d5fc9e,synthesis,128,0.42,0.00,,,,531274,30465,scratch build; 28392 without buffers and ties; nearest 31000 so chosen
route_grid_vias,2026-12-25,83264a4,global route,128,,,,9861 gcell edges short,,,,first route; Metal5 core straps joined to the rails with row-long via arrays closed every row to vertical wires (GRT-0116)
route_history_wall,2026-12-25,83264a4,global route,128,-13.46,-257.06,-0.473,0,,,,history in the center band parted the west half; 135 nets routed round its east end
cts_memory_lead,2026-12-25,83264a4,clock tree,128,0.297,0.00,0.100,,,,,experiment: tree with -max_skew 0.5; memory lead 0.40 to 0.47 ns but 1146 hold buffers against 572 without the limit
signoff_port_buffers,2026-12-25,83264a4,final,128,1.234,0.00,0.091,0,0,653505,,sign-off electrical failed on 11 ports without a buffer; slack by sign-off
route_first_signoff,2026-12-25,83264a4,final,128,0.986,0.00,0.090,0,0,653619,35524,history in the north-west corner and a buffer at every port; slack by sign-off; drc and lvs pass
signoff_final,2026-12-25,253839a,sign-off,128,0.986,0.00,0.090,0,0,653619,35524,make signoff on a clean checkout; SIGNOFF PASS with 30 checks; project checks all pass
density_unfilled,2026-12-25,7c3324f,final,128,,,,,,,,kit density deck by hand on the unfilled GDS; AFil.g M1.j-M5.j TM1.c TM2.c and 49 windows failed
density_first_fill,2026-12-25,807ee37,final,128,,,,,140099,,,density configuration; 0.8 um fill shapes broke M1Fil.a1 to M5Fil.a1; TM2.c
density_final_fill,2026-12-25,ff291d3,final,128,,,,,1,,,density configuration; only TM2.c (the chip's) with 1.0 um minimum fill
slack_filled,2026-12-25,807ee37,final,128,0.899,0.00,0.084,0,,,,sign-off --only slack electrical on the filled layout with input diodes
signoff_record,2026-12-26,c18cf96,sign-off,128,0.891,0.00,0.085,0,0,657177,35848,make signoff-record in the working tree; SIGNOFF PASS with 30 checks
signoff_release_build,2026-12-26,05e81d2,sign-off,128,0.891,0.00,0.085,0,0,657177,35848,make signoff on a clean checkout; SIGNOFF PASS with 31 checks including record; 23 project checks pass
signoff_release,2026-12-26,05e81d2,release,128,0.891,0.00,0.085,0,0,657177,35848,signoff run --release on the same clean checkout; SIGNOFF PASS with 31 checks and nothing open
eco_seeded,2026-12-26,c23f9eb,ECO final,128,-0.746,,0.229,0,0,,,release 1.1 ECO with new cells legalized from their seeds; router's own extraction; the 9-bit compare scattered over free sites
eco_signoff_first,2026-12-26,c23f9eb,sign-off,128,,,,,,,,working tree; signoff-eco: equiv and rtl failed on twice_rank[8] (a carry that random values missed); 30 new nets had no parasitics and power stopped on unescaped names; a clock leaf drove 10 pins; bench failed on the unpatched bench
eco_select_rtl,2026-12-26,c23f9eb,ECO final,128,-1.451,,0.235,0,0,,,working tree; compare written as a select of the 8-bit compares; synthesis rebuilt more logic (1658 cells added); RTL change dropped
eco_neighbours_free,2026-12-26,c23f9eb,ECO final,128,-0.686,,0.232,0,0,,,working tree; start cells beside the new logic free for repair; 74 start cells moved for 8 ps; dropped
eco_global_place,2026-12-26,83d10fe,ECO final,128,0.224,,0.229,0,0,,,timing-driven global placement of the new cells with every start cell locked; router's own extraction; kept
eco_record,2026-12-26,3a49b6a,sign-off,128,1.189,0.00,0.085,0,126,665092,36633,working tree; make signoff-eco-record; DRC failed M2Fil.c to M5Fil.c (kept fill beside rerouted wires); figures recorded
signoff_release_rebuild,2026-12-26,86c0d8f,sign-off,128,0.891,0.00,0.085,0,0,657177,35848,release 1.0 rebuilt in make signoff on a clean checkout; SIGNOFF PASS with 31 checks including record
signoff_eco_build,2026-12-26,86c0d8f,sign-off,128,1.190,0.00,0.085,0,0,665175,36642,release 1.1 ECO in the same make signoff; SIGNOFF PASS with 32 checks including frozen and record; but the ECO scan shift failed on chains 3 4 and 8 and the fill check read 107 um
signoff_eco_rebuild,2026-12-26,53be49d,sign-off,128,1.190,0.00,0.086,0,0,665272,36650,ECO rebuilt in the same clean checkout pulled to 53be49d; SIGNOFF PASS with 32 checks including frozen and record; scan shift and fill check pass
signoff_eco_release,2026-12-26,53be49d,release,128,1.190,0.00,0.086,0,0,665272,36650,signoff run signoff/rank_match_eco.toml --release on the same checkout; SIGNOFF PASS with 32 checks and nothing open
fold_equivalence,2026-12-26,1fbffbe,equivalence,128,,,,,,,,release 1.1's synthesized netlist proved equal to the folded RTL
synth_166,2026-12-26,e102635,synthesis,128,0.03,0.00,,,,596411,29931,6.0 ns; 28676 without buffers and ties; area with scan flops; slack by the synthesis estimate
base166_default_aim,2026-12-26,9c30ccb,final,128,-0.196,,0.091,0,0,666218,,first 6.0 ns layout; router's default aim; placement -0.817 ns; sign-off slack/electrical/clocks on it passed with +0.617 setup and +0.083 hold
base166_plain_aim,2026-12-26,b0372b8,final,128,0.546,,0.087,0,0,653345,,same flow with the router's plain aim
rtl_cuts_trial,2026-12-26,880f62f,place,128,-0.28,,,,,589765,27854,scratch branch with search and counter cuts; default aim; test counters -0.23 and a new issue_read path; not merged
fences_branches,2026-12-26,a42ac2b,final,128,0.524,,0.084,0,0,649825,35182,fences at ports and memory outputs and memory clock branches; sign-off stopped on a buffer named like its net
signoff_166_first,2026-12-26,cb08ce8,sign-off,128,0.491,0.00,0.071,0,0,649826,35182,working tree; rank_match_166: 26 checks pass; bench fails three runs on its own windows; coverage mutants gatesim rest on them
signoff_133_first,2026-12-26,1bd0c91,sign-off,128,1.418,0.00,0.071,0,0,649826,35182,working tree; rank_match: 30 checks pass and record fails on the moved figures
signoff_166_record,2026-12-26,cc6bd1a,sign-off,128,0.491,0.00,0.071,0,0,649826,35182,working tree; --record; SIGNOFF OPEN on the pending bench rows
signoff_133_record,2026-12-26,632f8d5,sign-off,128,1.418,0.00,0.071,0,0,649826,35182,working tree; --record; SIGNOFF PASS with 30 checks
release_2_0_133,2026-12-26,a1e4f91,sign-off,128,1.418,0.00,0.071,0,0,649826,35182,clean checkout; make signoff: rank_match SIGNOFF PASS with 30 checks; --release SIGNOFF PASS
release_2_0_166,2026-12-26,a1e4f91,sign-off,128,0.491,0.00,0.071,0,0,649826,35182,clean checkout; make signoff: rank_match_166 SIGNOFF OPEN on the bench rows; --release fails on them; 32 of 35 make signoff checks pass (random-start crossing-injection delay-sim at 6.0 ns pending)
bench_2_1,2026-12-26,b6859bc,bench,128,,,,,,,,working tree; bench and faults of both grades: 12 of 12 runs at 6.0 and 7.52 ns; 4 of 4 planted faults caught at each
period_sweep_2_1,2026-12-26,6d3d3c0,bench,128,,,,,,,,make period-sweep: 120 of 120 runs at 6.0 6.3 6.6 7.0 7.52 ns from seeds 1 and 2 (release 2.0's bench: 104 of 120)
crosstalk_estimate_166,2026-12-26,a0c54a5,routed,128,-1.018,-30.0,,,,,,make crosstalk-estimate on the sign-off's parasitics at 6.0 ns; router's coupling estimate; plain reading +0.490; estimate only
release_2_1_133,2026-12-26,6d3d3c0,sign-off,128,1.418,0.00,0.071,0,0,649826,35182,clean checkout; make signoff: rank_match SIGNOFF PASS with 30 checks; --release SIGNOFF PASS; final DEF equal to release 2.0's
release_2_1_166,2026-12-26,6d3d3c0,sign-off,128,0.491,0.00,0.071,0,0,649826,35182,clean checkout; make signoff: rank_match_166 SIGNOFF PASS with 30 checks; --release SIGNOFF PASS; final DEF equal to release 2.0's
crosstalk_baseline_133,2026-12-26,390d554,final,128,0.516,0.00,0.023,,,,,make crosstalk-estimate on release 2.1's layout; router's coupling estimate on the sign-off's parasitics; setup at slow and hold at slow and fast in both modes; no end below zero; plain setup +1.386; estimate only
crosstalk_baseline_166,2026-12-26,390d554,final,128,-1.018,-29.994,0.023,,,,,make crosstalk-estimate on release 2.1's layout; the check fails on 105 ends of the functional register paths at slow (87 into the counters' delta stage); plain setup +0.490; estimate only
crosstalk_attempt1_copies,2026-12-26,db66853,final,128,-0.576,-2.310,0.034,,0,651950,34750,counter copies; plain aim; make crosstalk-estimate figures (166 setup and fast hold) on the sign-off's extraction; 11 ends below zero; plain setup +0.549; estimate only
crosstalk_attempt2_repair,2026-12-26,8ba533e,final,128,0.290,0.00,0.084,,0,659353,35345,plus repair against the coupling estimate; no end below zero; 446 hold buffers; plain setup +0.667; estimate only
crosstalk_attempt3_slew,2026-12-26,e5e7b7a,final,128,0.390,0.00,0.059,,0,665939,35999,plus data slew limit 0.1 T; no end below zero; column input setup +0.390; 551 hold buffers; estimate only
crosstalk_attempt4_margin,2026-12-26,e111d60,final,128,0.590,0.00,0.034,,0,663005,35783,plus hold margin 0.05 ns; no end below zero at either grade (7.52 ns +1.149); 335 hold buffers; released as 2.2; estimate only
release_2_2_133,2026-12-26,921be33,sign-off,128,1.268,0.00,0.041,0,0,663005,35783,clean checkout; make signoff 44 of 44: rank_match SIGNOFF PASS with 30 checks; --release SIGNOFF PASS; crosstalk estimate +1.149 setup and +0.034 hold with no end below zero
release_2_2_166,2026-12-26,921be33,sign-off,128,0.721,0.00,0.041,0,0,663005,35783,clean checkout; make signoff 44 of 44: rank_match_166 SIGNOFF PASS with 30 checks; --release SIGNOFF PASS; crosstalk estimate +0.590 setup and +0.034 hold with no end below zero
crosstalk_fast_setup_133,2026-12-26,4f94756,final,128,1.934,0.00,0.034,,,,,make crosstalk-estimate on release 2.2's layout; setup at fast with the router's coupling estimate on the sign-off's fast extraction; worst col_test[33] to u_column_intake.port_test[33]; plain +1.973 (sign-off slack run +1.957); no end below zero; estimate only
crosstalk_fast_setup_166,2026-12-26,4f94756,final,128,1.414,0.00,0.034,,,,,make crosstalk-estimate on release 2.2's layout; setup at fast with the router's coupling estimate on the sign-off's fast extraction; worst col_test[33] to u_column_intake.port_test[33]; plain +1.453 (sign-off slack run +1.437); no end below zero; estimate only
release_2_3_133,2026-12-27,79d2667,sign-off,128,1.268,0.00,0.041,0,0,663005,35783,clean checkout; release 2.2's layout (same final DEF); make signoff 46 of 46: rank_match SIGNOFF PASS with 30 checks; --release SIGNOFF PASS; netlist runs 28 of 28 at two seeds; crosstalk estimate setup +1.149 slow and +1.934 fast; hold +0.034
release_2_3_166,2026-12-27,79d2667,sign-off,128,0.721,0.00,0.041,0,0,663005,35783,clean checkout; release 2.2's layout (same final DEF); make signoff 46 of 46: rank_match_166 SIGNOFF PASS with 30 checks; --release SIGNOFF PASS; netlist runs 28 of 28 at two seeds; crosstalk estimate setup +0.590 slow and +1.414 fast; hold +0.034
release_2_3_first_run,2026-12-27,18aec34,sign-off,128,0.721,0.00,0.041,0,0,663005,35783,clean checkout; make signoff 45 of 46: test-mode-release-case failed on its own patterns without the seed (the run drew its three recovery faults); fixed in 79d2667; both configurations SIGNOFF PASS and both release bars PASS
power_trial_gates,2026-12-27,b786d3d,sign-off power,128,,,,,,589384,,b786d3d with release 2.3's coarse_counters.sv and cts.tcl; cell_area is the cells at the floorplan; signoff --only power 68.47 mW at 7.52 ns and 85.31 mW at 6.0 ns (release 2.3: 75.06 and 93.55)
power_trial_counters_complement,2026-12-27,c7ff62d,sign-off power,128,0.591,0.00,0.059,0,0,597417,29564,first layout with the counter blocks (upper counters held as complements) and the buffer tree; 63.23 and 78.77 mW; mean clk arrival 1.468 ns at slow failed reset-release-timing; wns at 6.0 ns from its signoff run
power_trial_counters,2026-12-27,888e0fd,sign-off power,128,,,,,,584231,27889,888e0fd with release 2.3's cts.tcl (buffer tree); 62.47 and 77.83 mW
release_2_4_133,2026-12-27,c87f4ad,sign-off,128,1.450,0.00,0.041,0,0,641634,33895,clean checkout; make signoff 50 of 51 (mutant-proofs: mutant 98 out of time at 1800 s; c17aaff raises the limit and make mutant-proofs passes 4 of 4 on its clean checkout); --release SIGNOFF PASS; rank_match SIGNOFF PASS with 30 checks and the power goal; 61.79 mW (goal 67.5); final DEF 75a7929503e98ce573e5167e3714b0ff; crosstalk estimate setup +1.231 slow and +1.989 fast
release_2_4_166,2026-12-27,c87f4ad,sign-off,128,0.625,0.00,0.041,0,0,641634,33895,clean checkout; make signoff 50 of 51 (mutant-proofs: mutant 98 out of time at 1800 s; c17aaff raises the limit and make mutant-proofs passes 4 of 4 on its clean checkout); --release SIGNOFF PASS; rank_match_166 SIGNOFF PASS with 30 checks and the power goal; 76.98 mW (goal 84.19); crosstalk estimate setup +0.233 slow and +1.469 fast; hold +0.034
release_2_4_1_133,2026-12-27,c100ebe,sign-off,128,1.450,0.00,0.041,0,0,641634,33895,clean checkout beside the lock; make signoff 53 of 53 in 184 min; rank_match SIGNOFF PASS with 31 checks (lock judged); 61.79 mW; no column 4.41 mW; in reset 35.20 mW; final DEF 75a7929503e98ce573e5167e3714b0ff; proofs 884/327/1743/3992 s
release_2_4_1_166,2026-12-27,c100ebe,sign-off,128,0.625,0.00,0.041,0,0,641634,33895,clean checkout beside the lock; make signoff 53 of 53 in 184 min; rank_match_166 SIGNOFF PASS with 31 checks (lock judged); 76.98 mW; no column 5.49 mW; in reset 44.08 mW; crosstalk estimate setup +0.233 slow
eco_2_5_first_form,2026-12-27,5eb3d0c,sign-off bench,128,,,,,,,,patch without the sweep on RTL; signoff --only bench 1 of 12 runs passed; random starts 36 of 42 failed; withdrawn for the sweep form
eco_2_5_sweep_form,2026-12-27,f224325,RTL checks,128,,,,,,,,sweep form on RTL; bench 12 of 12; random starts 9 of 9 at each grade; crossing injection at 6.0 ns 10 of 12 (release_in_transfer seeds 1 and 2); fixed in 0b77b01
eco_2_5_dev_166,2026-12-27,0b5ffeb,sign-off,128,0.694,0.00,0.033,0,0,,,development ECO layout of the sweep form (20 cells added); rank_match_eco_166 SIGNOFF PASS with 31 checks; 76.899 mW; final netlist proved equivalent
eco_2_5_dev_reset_outputs,2026-12-27,0b77b01,reset output delays,128,,,,,,,,development ECO layout with the crossing reset (24 cells added); pix_eor 5.118 ns at slow over the 5 ns bound; fixed in 3bc5252 (4.830 ns)
eco_2_5_record_133,2026-12-27,d915dd2,sign-off,128,1.450,0.00,0.042,0,0,641978,33920,development ECO layout of 3bc5252 (25 cells added); --record; rank_match_eco SIGNOFF PASS with 31 checks; 61.73 mW; a first record run at b137e22 errored on size equiv and frozen without the ECO's synthesis and release 2.4's final DEF (fixed in d915dd2)
eco_2_5_record_166,2026-12-27,d915dd2,sign-off,128,0.623,0.00,0.042,0,0,641978,33920,same layout; --record; rank_match_eco_166 SIGNOFF PASS with 31 checks; 76.88 mW
eco_2_5_reset_goal_try,2026-12-27,bdc7166,sign-off power,128,,,,,,641978,33920,reset window at 7.52 ns in a configuration with a goal of 4.41 mW (not kept); power 2.506 mW; goals 1 of 5 (the locked bench and placement goals measure nothing there); 35.197 mW on release 2.4's layout fails the goal
release_2_5_rel24_133,2026-12-27,11ff650,sign-off,128,1.450,0.00,0.041,0,0,641634,33895,release 2.4 rebuilt in release 2.5's make signoff (clean checkout beside the lock); rank_match SIGNOFF PASS with 31 checks; 61.79 mW; no column 4.413 mW; in reset 35.197 mW; final DEF 75a7929503e98ce573e5167e3714b0ff
release_2_5_rel24_166,2026-12-27,11ff650,sign-off,128,0.625,0.00,0.041,0,0,641634,33895,same run; rank_match_166 SIGNOFF PASS with 31 checks; 76.98 mW; no column 5.490 mW; in reset 44.076 mW
release_2_5_eco_133,2026-12-27,11ff650,sign-off,128,1.450,0.00,0.042,0,0,641978,33920,ECO in the same run; make signoff 102 of 102 in 116 min (53 release 2.4 and 49 ECO checks in three lanes); rank_match_eco SIGNOFF PASS with 32 checks (lock frozen record); --release PASS; 61.73 mW; no column 4.421 mW (+0.19%); in reset 2.506 mW (goal 4.41); ECO final DEF 71c0d2a85253dc5be8efd11b71792048
release_2_5_eco_166,2026-12-27,11ff650,sign-off,128,0.623,0.00,0.042,0,0,641978,33920,same run; rank_match_eco_166 SIGNOFF PASS with 32 checks; --release PASS; 76.88 mW; no column 5.501 mW (+0.19%); in reset 3.103 mW (goal 5.49); crosstalk estimate setup +0.232 slow; gating worst setup +0.577 slow
release_2_5_final_133,2026-12-27,2490a51,sign-off,128,1.450,0.00,0.042,0,0,641978,33920,repeat of the release run with the timing model comparison and the ECO mutant tests; make signoff 107 of 107 in 139 min; rank_match_eco SIGNOFF PASS with 32 checks; --release PASS; every figure equal to the run of 11ff650; release 2.4 DEF 75a7929503e98ce573e5167e3714b0ff
release_2_5_final_166,2026-12-27,2490a51,sign-off,128,0.623,0.00,0.042,0,0,641978,33920,same run; rank_match_eco_166 SIGNOFF PASS with 32 checks; --release PASS; ECO mutant proofs 1104 and 530 s; mutant reset cases 4 of 4
release_2_6_eco_133,2026-12-28,3bd81e4,sign-off,128,1.448,0.00,0.044,0,0,642080,33924,crossing ECO stage on release 2.5's DEF 71c0d2a85253dc5be8efd11b71792048; 29 cells over release 2.4; rank_match_eco SIGNOFF PASS 32 checks; --release PASS; 61.74 mW; reset 2.515 mW; idle 4.430 mW (+0.38%); netlist runs 21 of 28 (holding registers); final DEF d076198d563f2d812e137ac3694c2a2a
release_2_6_eco_166,2026-12-28,3bd81e4,sign-off,128,0.621,0.00,0.044,0,0,642080,33924,same run; rank_match_eco_166 SIGNOFF PASS 32 checks; 76.89 mW; reset 3.115 mW; idle 5.511 mW (+0.38%); grounded fill +0.127; netlist runs 22 of 28 (holding registers)
release_2_6_signoff_133,2026-12-28,41b1e96,sign-off,128,1.448,0.00,0.044,0,0,642080,33924,make signoff with the holding-register verdict and the 482.72 ns crossing bound; DEFs equal to the run of 3bd81e4 (final d076198d563f2d812e137ac3694c2a2a); rank_match_eco SIGNOFF PASS 32 checks; --release PASS; 61.74 mW; netlist runs 23 of 28 (SCD of the holding registers); release 2.4 layout 26 of 28
release_2_6_signoff_166,2026-12-28,41b1e96,sign-off,128,0.621,0.00,0.044,0,0,642080,33924,same run; rank_match_eco_166 SIGNOFF PASS 32 checks; --release PASS; 76.89 mW; netlist runs 24 of 28 (SCD of the holding registers); release 2.4 layout 21 of 28; ECO mutant proofs 1342 and 664 s
release_2_6_scan_pin_133,2026-12-28,36da14f,sign-off,128,1.448,0.00,0.044,0,0,642080,33924,make signoff with the traced scan pin verdict; DEFs equal to the runs of 3bd81e4 and 41b1e96 (final d076198d563f2d812e137ac3694c2a2a); rank_match_eco SIGNOFF PASS 32 checks; --release PASS; 61.74 mW; 110 of 110 checks; netlist runs 28 of 28; release 2.4 layout 28 of 28
release_2_6_scan_pin_166,2026-12-28,36da14f,sign-off,128,0.621,0.00,0.044,0,0,642080,33924,same run; rank_match_eco_166 SIGNOFF PASS 32 checks; --release PASS; 76.89 mW; netlist runs 28 of 28; release 2.4 layout 28 of 28; 18 runs repeated with a trace; mutant proofs 2442 and 1241 s
