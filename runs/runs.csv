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
