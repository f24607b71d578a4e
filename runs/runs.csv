run,commit,stage,FINGERS,synth_cells,wns_ns,tns_ns,wns_after_repair_ns,hold_ns,overflow,drc,std_cell_area_um2,utilization_pct,note
ci-1,0ce4d8f,global placement and detailed placement,4,58138,-13.27,-15339,-5.84,-0.63,15.86% of tiles (placement estimate),not run,933884,51.82,slow corner before timing repair; hold at slow corner with ideal clocks
timing-1,between 0ce4d8f and 0042db9,detailed placement and setup repair without legalization,4,,-5.41,-11453,-3.00,,,,,,combiner and regenerator selects registered
timing-4,0042db9,detailed placement and setup repair without legalization,4,58367,-3.43,-2647,-0.03,,,,,,combiner regenerator and tracker pipelined
timing-5,not committed,detailed placement,4,,-3.73,-13328,,,,,,,multiplier split and swap folding; reverted
ci-2,60bfa11,detailed placement and setup repair with legalization,4,58350,-3.19,-2207,-0.07,-0.49,15.45% of tiles (placement estimate),not run,970744,52.03,CI flow from a clean clone; hold at slow corner with ideal clocks
cts-0,76ad57f (flow files copied into a clone of 367a59d),clock tree and repair,4,,-4.90,-35716,-0.50,-0.008,,not run,,58,stock clock clusters; clk_core insertion 3.14 ns and skew 0.94 ns at slow; also the database of route-1
route-1,98c77c5 (scratch),global routing only,4,,,,,,9273 tiles (3403 of zero capacity),not run,,,ten rounds with congestion allowed and no clock spacing rule; 3 minutes after 6 of pin access
cts-1,c93601a (scratch),clock tree before repair,4,,,,,,,not run,,,sink clusters within 120 um and macro clusters of 8 within 150 um; clk_core 2.35 ns insertion and 0.39 ns skew at slow
signoff-1,15c565a to e2c6871,detailed routing (stopped in its second pass),4,,-3.951,-822.36,-0.674,-1.122,8723 tiles at global routing,pending,,57,make signoff in a clone; wns_after_repair and hold columns: after the clock tree with placement parasitics and at global routing
route-2 C,e2c6871 with adjustments (scratch),global routing without repair,4,,-4.020,-860.52,,-0.959,475 tiles,not run,,57,Metal2 0.25 Metal3 0.3 Metal4 0.05 Metal5 0.1 on the clock-tree database of signoff-1
route-2 D,e2c6871 with adjustments (scratch),global routing and repair,4,,-2.019,-136.26,,-0.141,475 tiles,not run,,58,as C with repair at global routing; setup repair stayed at -1.91 ns on one u_comb1 product register
route-2 E,6b57b63 (scratch),global routing and repair,4,,-1.236,-115.93,-0.764,-0.034,80 tiles,not run,,58,soft blockages over the channel interiors; wns_after_repair after the clock tree
route-3 G,e11e324 (global routes of signoff-2),detailed routing without a pass cap (stopped in its 16th pass),4,,,,,,48 tiles at global routing,241 router violations after passes 13 to 15,,,violations 46198 27802 25958 3342 1254 647 487 388 346 325 292 273 241 241 241; 5.7 minutes a pass at the end
route-3 H,e691f5f (placement of signoff-2),clock tree and global routing with repair,4,,-0.948,-66.44,-0.382,0.078,48 tiles,not run,,,clock-tree cells off the wrong side of macro pairs and split over the fanout limit; wns_after_repair after the tree; stopped in detailed routing
eco-1,0f1f5c2 (scratch),ECO round on the routed database of signoff-2 up to its reroute,4,,-3.689,,-3.061,-0.162,,not run,,,hold -0.501 before; shift-mode hold -1.402 before and -0.162 after repair; parasitics extracted before and estimated after
route-3 I2,8accd40 (clock tree of route-3 H),first global route only,4,,,,,,48 tiles,not run,,,region adjustment 1.0 on Metal2 and Metal4 over the macros; resources overflow and demand unchanged; taken out
route-3 I3,a029ee0 (clock tree of route-3 H),routing resources only,4,,,,,,,not run,,,obstructions on Metal2 and Metal4 over the macros; resources unchanged; stopped during the first global route and taken out
route-3 I4,d8f16da (clock tree of route-3 H),first global route and its repair of slew and capacitance,4,,,,,,0 tiles after 12 of 40 rounds,not run,,,forty rounds of congestion repair at the first global route in place of ten; stopped during setup repair
route-3 I5,5760d40 (clock tree of route-3 H),global routing with repair,4,,-1.153,-76.88,-0.382,0.081,0 tiles,not run,,,forty rounds at the first global route; wns_after_repair after the tree (run H); detailed routing and later stages had not finished at this record
signoff-3,ec2f6fe (ECO stage of ddd6474),clock tree and its repair,4,,,-3.79,-0.382,0.080,,not run,1861525,58,clk_core 3.027/0.865 ns insertion/skew at slow on placement parasitics as in route-3 H
signoff-3,ec2f6fe (ECO stage of ddd6474),global routing and repair,4,,,-76.88,-1.153,0.081,0 tiles,not run,1878132,58,equal to route-3 I5
signoff-3,ec2f6fe (ECO stage of ddd6474),detailed routing (14 passes),4,,,,,,,4 router violations,,,47368 29104 26981 4215 1173 490 203 113 96 69 69 17 17 4; 2 h 46 min at 12 threads; then 604 antenna diodes and another detailed route
cts-2,668bcc7 (placement of signoff-3),clock tree and its repair,4,,,-4.48,-0.448,0.080,,not run,1873545,58,clock gates cloned by region (215 copies) and 7 far-side buffer copies; clk_core 2.385/0.465 ns at slow on placement parasitics; all domains pass at three corners
cts-2,668bcc7 (placement of signoff-3),global routing and repair,4,,,-65.84,-1.169,0.077,0 tiles,not run,,,3 threads; stopped at detailed routing
cts-2,ddd6474 hook on the cts-2 global routes,serial rebuffer removal after global routing,4,,,-23.00,-1.101,0.080,0 tiles,not run,1887503,58,162 serial rebuffer cells removed and repair without buffering
cts-2 clk2,ddd6474 with GPL_TIMING_DRIVEN=1 (floorplan of signoff-3),clock tree and its repair,4,,,-132.41,-4.820,0.080,,not run,,,timing-driven placement; worst endpoints the enables of cloned clock gates; stopped in global routing
signoff-4,7c9b203,clock tree and its repair,4,,,-4.48,-0.448,0.080,,not run,1873545,58,equal to cts-2: 215 clock-gate copies; 262 hold buffers; 372 serial rebuffer cells removed
signoff-4,7c9b203,global routing and repair,4,,,-23.47,-0.927,0.044,0 tiles,not run,1890250,58,"177 serial rebuffer cells removed after the repair; 486 antenna diodes on the global routes, none left there"
signoff-4,7c9b203,detailed routing (14 passes),4,,,,,,,0 router violations,,,49907 30824 29257 4243 1723 897 423 237 149 94 42 20 20 0; 2 h 54 min at 12 threads; 84 antenna nets left
signoff-4,7c9b203 (ECO stage of c26ff53),"ECO round, repair before reroute",4,,-1.948,,-1.325,0.080,,not run,,,"extracted before, estimated after; shift hold -1.013 repaired to 0.080; reroute stopped on DRT-1010 (SRAM pin patches), started again with a606250"
signoff-4a,7c9b203 (FLOW_ECO=0; stages to detailed routing of signoff-4),sign-off of the final database,4,,-2.568,,,-0.035,,DRC and LVS clean,1177120,58.40,"SIGNOFF FAIL: routing, drc, lvs, clocks only on stale pending rows; open antenna (84 nets), slack (shift hold -1.034, recovery -0.152), electrical (321 slew, 47 capacitance); power 73.87 mW, IR 0.17%; clocks and own checks pass; cell area and utilization from the sign-off and check_floorplan.py"
rtl-1,b5666ab (frozen RTL of ee25c2e for comparison),synthesis (make synth) and OpenSTA without wires,4,60288,,,,,,not run,,,"slow corner, ideal clock, buffers removed: tap select 3.099 to 1.422 ns, finger multiply 6.024 to 5.152 ns, product sum 4.315 to 4.159 ns; no layout"
shift-3,5097a2b (shift constraints) on the final database of signoff-4a,sign-off timing checks only,4,,-2.568,,,-0.035,,not run,,,"shift hold -1.034 to +0.103 ns at slow and -0.510 to -0.035 ns at fast (the func SRAM pin misses); shift recovery no longer timed; scan_out[7] output hold -0.171 to +1.310 ns"
floorplan-1 A,ee25c2e with the column packed north and 120 um channels,global routing (stopped after the first route),4,,-1.281,-19.95,,0.081,"2,413 (40 rounds)",not run,,,"after the tree: -2.720 ns at slow with maximum RC (placement estimate); wire length 5.970 m against 6.510 m; present column kept"
floorplan-1 B,ee25c2e with the column packed north and 200 um channels,detailed routing (stopped in pass 7),4,,-1.699,-24.27,-1.571,0.072,0,"1,402 after pass 6",,,"after the tree: -3.271 ns at slow with maximum RC (placement estimate); wire length 6.012 m; present column kept"
correlation-1,51397c6 on the databases of signoff-4a,timing sessions only (no flow stage),4,,-2.568,-313.59,,,,not run,,,"ECO extraction read at 1.12 and 0.88 of nominal capacitance reproduces the sign-off's slow slack; nominal extraction read -1.948 ns; repair settings on a copy of 4_cts.odb: 723 slew and 75 capacitance misses to none (estimate)"
eco-1,f2f43c7 to 64fb694 on the routed database of signoff-4,ECO stage (three attempts; none finished),4,,-1.948,,-1.074,0.080,,"1,092,185 after the first pass of a whole-design reroute (stopped)",,,"estimated after repair; DRT-1010 traced to misread stored wires and removed; electrical repair on extracted parasitics did not work with the incremental global route"
handoff-1,fbf1579 to 4f2fcba on the final database of signoff-4a (earlier RTL),hand-off views and make handoff-check only,4,,-2.568,,,-0.035,,not run,,,"views for development only; corner SPEF equal to the sign-off's; func slack in the Liberty sessions within 37 ps of the sign-off's; check passes at three corners and fails on four faulty Liberty copies"
signoff-5,"34c33c7 and 328ca99 (clean clone, 12 threads)",global routing (stopped with EST-0005 after 2 h 43 min),4,60288,-0.802,-50.97,-1.495,0.080,0 at the first route,not run,1958481,52.96,"after the tree at slow with maximum RC: -1.081 ns, TNS -197.1 ns, 869 endpoints; repair at global routing 73 min; antenna repair on congested global routes left the estimate without routes; utilization at floorplan"
place-1,f5d5b3c with GPL_TIMING_DRIVEN=1 (4 threads; floorplan of signoff-5),clock tree,4,,-0.108,-0.42,,0.080,,not run,1969436,,"at slow with maximum RC: -0.481 ns, TNS -24.9 ns, 221 endpoints (signoff-5: -1.081, -197.1, 869); operand-stage RTL variant not landed: -0.927 ns wirelength-driven, -1.056 ns timing-driven"
place-2,5f98ee2 (databases of signoff-6; 3 to 8 threads),global routing without repair (one session each),4,,-5.458,-280.4,,,666,not run,,,"present column: 339 nets straddle a macro pair after the tree; 93 of them on failing paths, 25 below -1.0 ns, among them the worst; at slow with maximum RC on the global routes, first route of ten rounds; wire length 6.642 m"
place-2 corridor 120,5f98ee2 with the column 120 um west of the core's east edge (5 threads),global routing without repair,4,,-7.199,-631.4,,,1447,not run,,,"flow after the tree -0.968 ns; 302 straddling nets; overflow moved into the narrowed west band; not landed"
place-2 corridor 240,5f98ee2 with the column 240 um west of the core's east edge (5 threads),global routing without repair,4,,-5.862,-538.7,,,3891,not run,,,"flow after the tree -1.045 ns; 237 straddling nets; wire length 7.451 m; not landed"
place-2 open channels,5f98ee2 without the channel blockages (3 threads),global routing without repair,4,,-3.995,-405.4,,,370,not run,,,"flow after the tree -0.088 ns; 529 straddling nets; wire length 6.412 m; worse TNS on more endpoints; not landed"
place-2 routability off,5f98ee2 with GPL_ROUTABILITY_DRIVEN=0 (3 threads),global routing without repair,4,,-8.370,-447.5,,,522,not run,,,"flow after the tree -0.374 ns; 380 straddling nets; wire length 6.584 m; not landed"
signoff-6,"6eac596, carried on at e7cd341 and 5f98ee2 (clean clone, 12 threads)",global routing (stopped in its antenna repair after 4 h 36 min of the stage),4,,-2.238,-177.1,-2.062,-0.075,460 at the first route,not run,,52.96,"after the tree equal to place-1 (-0.108 ns); setup repair 3,392 s to -1.722 ns, rebuffer removal and resizing to -2.062 ns, TNS -68.8 ns, 107 endpoints; 1,351 wire-length buffers; antenna repair without -allow_congestion rerouted for 1 h 32 min after 110 diodes"
place-3 fences depth 1,77419d1 with channel fences of depth 1 on make's command line (4 threads),global routing without repair,4,,-3.368,-617.9,,,480,not run,,,"tree database at maximum RC -4.558 ns, TNS -591.9 ns (stage summary -0.569 ns before a new estimate); 26 straddling nets; wire length 8.669 m; not landed"
place-3 fences depth 3,77419d1 with channel fences of depth 3 on make's command line (4 threads),global routing without repair,4,,-13.202,-2493.8,,,84112,not run,,,"tree database at maximum RC -6.609 ns; 98 straddling nets; wire length 11.698 m; not landed"
place-3 fences depth 2,77419d1 with channel fences of depth 2 on make's command line (4 threads),global placement (stopped with GPL-0307),4,,,,,,,not run,,,"global placement diverged; not landed"
place-3 fences depth 1 open 200,77419d1 with the fence script of run place-3 and the west 200 um of each channel open (4 threads),global placement (stopped with RSZ-2008),4,,,,,,,not run,,,"timing-driven global placement stopped: buffering pin _217935_/X: wire step options empty; not landed"
place-3 compact column,e4baa31 (files) with the compact column of run floorplan-1 (MACRO_CHANNEL=200; 4 threads),global routing without repair,4,,-8.833,-616.0,,,6,not run,,,"tree database at maximum RC -0.804 ns, TNS -38.4 ns; 330 straddling nets after the tree; wire length 6.281 m; not landed"
place-3 straddle move,e4baa31 with flow/straddle_move.tcl after global placement (4 threads; landed as dc39200),global routing without repair,4,,-2.109,-227.9,,,396,not run,,,"tree database at maximum RC -0.916 ns, TNS -38.7 ns; flow after the tree -0.701 ns; 232 straddling nets after the tree (77 after the move); wire length 6.705 m; landed"
place-3 second move,dc39200 with a second move in the tree stage after its repair (4 threads),global routing without repair,4,,-2.223,-235.9,,,287,not run,,,"tree database at maximum RC -3.187 ns, TNS -73.2 ns; 168 straddling nets; wire length 6.712 m; not landed"
signoff-7,"e4baa31 files, clone of signoff-6 (12 threads)",global routing (stage complete; stopped in detailed routing),4,,-2.238,-177.1,-2.318,-0.146,460 at the first route,not run,,52.96,"tree -0.179 ns with a fresh estimate; repairs to -2.062 ns, then wire-length buffers and antenna repair to -2.318 ns, TNS -60.48 ns at the end of the stage; antenna repair with -allow_congestion: 257 violations to none in five rounds; stage 2 h 43 min"
signoff-8,"7a28705 (12 threads; placement and tree from the place-3 trial, 4 threads)",global routing (stopped in its setup repair with the working session),4,,-3.474,-264.3,,,49 at the first route,not run,,,"first route 6.802 m; setup repair at -1.308 ns, TNS -192.7 ns after 422 iterations when stopped; no database written"
signoff-9,"ec517c8 (12 threads; placement and tree from the place-3 trial, 4 threads)",global routing (stopped by GRT-0229 in the incremental route after the second repair; no database),4,,-3.474,-264.3,-1.658,0.050,49 at the first route,not run,,,"first route 6.802 m; setup repair to -1.308 ns, TNS -105.8 ns (302 endpoints); 119 serial rebuffer cells removed; second repair -1.658 ns, TNS -109.8 ns (186 endpoints); stopped after 1 h 56 min"
eco-2,"ec517c8 ECO stage on the signoff-4a routed database (7c9b203; 4 threads)",ECO round (stopped in the first detailed-route pass),4,,-2.568,,-1.705,0.081,,"796,332 router violations at 80% of the first pass",,,"extraction before the repair equal to the signoff-4a sign-off; 3,860 nets without wires; the router went over the whole die; kept nets keep their guides (0 of 69,308 changed)"
signoff-10,"bd25274 (12 threads; placement and tree from the place-3 trial, 4 threads)",global routing (stage complete; stopped in detailed routing),4,,-3.474,-264.3,-2.438,0.013,49 at the first route,not run,,62,"as signoff-9 to the second repair (-1.658 ns); whole route in place of the incremental one; 1,209 wire-length buffers; antenna 244 violations to none; end of stage -2.438 ns, TNS -74.30 ns; stage 3 h 30 min on a shared machine; database recorded in the build cache"
signoff-11,"56746be, carried on at 6b2d3d7 (12 threads)",placement to the first repair at global routing (stopped),4,,-5.087,-216.0,-5.016,0.044,380 at the first route,not run,,,"tree stage -2.846 ns, TNS -68.12 ns; first combiner's multiplies partly in the 60 um pin strips; placement byte-identical at 4 threads"
place-4,"6b57404 (20 um pin strips; 12 threads)",placement and tree,4,,-0.353,-3.87,,0.078,,not run,,,"tree stage with 60 um strips -2.846 ns; stronger timing-driven net weights gave a byte-identical placement"
signoff-12,"6b57404 (12 threads; placement and tree of place-4)",global routing (stopped by a segmentation fault in remove_buffers inside an incremental routing session),4,,-2.173,-84.5,,-0.339,63 at the first route,not run,,,"first route 6.543 m; hold -0.339 ns after the repair (first recorded as the repair's setup figure, see the record's correction); estimate after the stock flow's incremental route -4.664 ns, TNS -221.17 ns; no database"
route-4,"3cc27b7 with the hook of 6b2d3d7 (12 threads; placement and tree of signoff-10)",global routing (stage complete; detailed routing stopped),4,,-3.474,-264.3,-1.372,0.015,49 at the first route,not run,,62,"wire-length buffers before the second repair: end of stage -1.372 ns, TNS -51.27 ns, against -2.438 ns in signoff-10; antennas none on the global routes"
signoff-13,"ca8ab66 (12 threads; placement and tree of place-4)",global routing (stopped by the same segmentation fault in remove_buffers with no incremental session open),4,,-2.173,-84.5,,-0.339,63 at the first route,not run,,,"repeated signoff-12 to the hook's first estimate (-4.664 ns); the hook change was taken back"
signoff-14,"d03060c (12 threads; from an empty build folder)",global routing (stage complete; detailed routing stopped at pin access),4,60506,-2.159,-83.20,-1.965,-1.149,63 at the first route,not run,,,"repairs in the hook; after legalization and a whole route -3.454 ns, after 1,071 wire-length buffers at 500 um -4.184 ns, after the second repair and a whole route -4.882 ns; end of stage -4.875 ns; placer target density 0.84"
place-5,"d03060c in clones (3 threads), MACRO_CHANNEL_OPEN 200",placement to the first timing repair at global routing (trial script),4,60506,-2.161,-150.86,-0.576,-0.133,,not run,,,"legalized and routed after the repair -1.275 ns, TNS -60.74 ns, against -4.423 ns, TNS -249.65 ns on signoff-14's tree at 3 threads; target density 0.72; 350 um open: -2.063 ns; PLACE_DENSITY 0.80: tree stage -1.870 ns"
rtl-3,"8316d97 on signoff-14's floorplan (3 threads)",placement to the first timing repair at global routing (trial script),4,61167,-1.451,-130.48,-0.502,-0.167,,not run,,,"finger pair stage; legalized and routed after the repair -2.843 ns, TNS -238.49 ns, against -4.423 ns; tree stage -1.026 ns; latency 225 cycles"
signoff-15,"166d25c (12 threads; from an empty build folder; shared machine)",global routing (stage complete in 1 h 00 min; detailed routing stopped with the session),4,60506,-2.040,-135.72,-0.524,-0.048,40 at the first route,not run,,53.37,"first route 6.329 m; legalized and routed after the first repair -0.973 ns, TNS -49.47 ns; after 165 wire-length buffers at 1,300 um -0.832 ns; after the second repair and a whole route -1.307 ns; end of stage after the antenna repair -1.688 ns, one antenna violation left; placer target density 0.72"
rtl-3 (open channels),"17f3559: 166d25c with the pair stage (12 threads)",global routing to the legalized routes after the first repair (stopped),4,61167,-2.451,-222.86,-2.086,-0.526,12 at the first route,not run,,54.58,"tree stage -2.390 ns (u_comb1.finger_q); legalized and routed after the first repair -2.843 ns, TNS -213.00 ns, against -0.973 ns without the pair stage; reverted"
hold-1,"634ba1c databases of signoff-15; trials H (efec32c tree and global routing, 3 threads), I (4 threads) and J (f1dc7b5's hold repairs, 8 threads)",global routing (analysis and trials),4,60506,-2.389,-133.95,-0.766,-0.009,39 at the first route,not run,,53.37,"delay cells of the hold repairs on the worst setup paths (54 of 261 failing endpoints; worst -1.801 ns with 2.278 ns of delay cells); guarded hold repair and no second timing repair: end of stage -0.781 ns TNS -45.45 ns (trial I) against -1.733 ns with the second repair (trial H) and -1.688 ns in signoff-15; with delay cells at the SRAM inputs -0.599 ns TNS -33.51 ns hold +0.021 ns (trial J, 8 threads)"
signoff-16,"634ba1c (stage inputs of 166d25c; 12 threads)",detailed routing (stopped in pass 10),4,60506,-1.688,-65.20,,-0.048,,"1,380 after pass 9 (1,079 at 40% of pass 10)",,53.37,"51,913 after the first pass; 2,471 of 2,476 violations after pass 5 in x 100-550 um y 600-850 um beside u_tap_bank[1], 73% on Metal2; slack figures are signoff-15's global-route estimate"
route-5,"efec32c tree of hold-1 trial H (4 threads)",first global routes (trial script),4,60506,-2.489,-111.84,,-0.423,24,not run,,,"signals also on TopMetal1: 0 overflow, -1.498 ns (outside the requirements' layers, not taken); adjustments 0.45/0.35/0.15/0.15: 4,899 overflowing tiles, -4.462 ns"
floorplan-2,"efec32c with the SRAM-input delay cells and the column order sample buffers, interference banks, tap banks (6 and 4 threads)",first global routes (trial script),4,60506,-0.847,-29.90,,-0.204,0 at the first route,not run,,,"tree stage -0.290 ns TNS -0.36 ns; first routes 5.498 m against 6.314 m and 24 overflowing tiles with the tap banks in the middle; west pins still followed their masters in this trial"
signoff-17,"5df7f2c (12 threads; synthesis of signoff-15)",detailed routing; fill and GDS without the ECO round; partial sign-off,4,60506,-0.980,-5.793,-0.068,0.006,0 at every global route,"11 after 14 passes (44,316 after the first)",,53.37,"sign-off setup -0.980 ns at slow func (21 endpoints), hold met, clocks pass, 15 slew and 3 capacitance misses, 70 antenna nets, routing 11 Metal2 spacing; global routing stage ended at -0.133 ns TNS -0.83 ns hold -0.015 ns in 9 min 18 s; detailed routing 56 min; tree -0.252 ns"
eco-3,"3a7f156 on a copy of signoff-17's routed database (12 threads)",ECO stage to before its detailed route,4,60506,-0.980,-5.793,-0.047,0.080,,not run,,,"extraction before the repairs equals signoff-17's sign-off (-0.980 ns, 21 endpoints, 15 slew, 3 capacitance); repaired -0.047 ns at 4 endpoints by the estimate, hold met in both modes; 273 nets changed, 72 antenna nets on the routed wires"
eco-4,"08c6e5f and d168623 on a copy of signoff-17's routed database (12 threads; T4 3 threads)",ECO stage to before its detailed route (trials T2 to T7),4,60506,-0.980,-5.793,0.153,0.082,,not run,,,"T7 (d168623): strong buffers at 10 weak drivers, 3 SRAM clock delay buffers taken out, setup repair aimed at +0.15 ns, 6 cells one size larger: +0.153 ns estimated with no endpoint under zero, hold +0.082 ns in both modes; 275 nets changed, 75 antenna nets on the routed wires"
signoff-18,"d168623 (12 threads; stages up to detailed routing from signoff-17)",ECO stage (stopped in its first antenna round),4,60506,-0.980,-5.793,0.153,0.082,,"0 after 15 passes of the ECO's detailed route (45,512 after the first)",,53.37,"ECO repairs as eco-4 T7; detailed route of every signal net 1 h 07 min to no violation; antenna round 1: 80 nets, then DRT-0352 (guides marked congested by repair_antennas without -allow_congestion); no database written; fixed in 8f2d7c2"
signoff-19,"8f2d7c2 (12 threads; stages up to detailed routing from signoff-17)",ECO round; fill and GDS; own checks; full sign-off,4,60506,-3.637,-53.65,0.153,0.042,,"0 at the router after every route; sign-off: 19 Metal2 spacing and 17,807 minimum-area (patches dropped by the extraction before the write)",,53.37,"SIGNOFF FAIL: drc (68,861, minimum area, and 8 M2.b), clocks (clock slew 170.7 ps at typical); open: routing, antenna (1 net), slack (-3.637 ns, 40 endpoints; ECO buf_1 fanout and wire buffers on 0.3 to 0.5 pF), electrical (24 slew, 11 capacitance); LVS, IR, equiv, gatesim, mutants and the rest pass; own checks pass (clk_core skew 0.578 ns at slow, hold cells 1.22%)"
signoff-20,"3022a85, 5af39ce, d966bee in a clone (12 threads; stages up to detailed routing from signoff-17)",ECO stage with an incremental route (three tries; stopped),4,60506,,,0.153,0.082,,"a: DRT-1010 at SRAM pins, 125 nets in three attempts; b: DRT-1010 at port nets; c: 988,679 after the first pass",,53.37,"ECO kept the wires of unchanged nets; the router could not take them back; whole-design route restored in 24b1cdb with the database written before the extraction and strong ECO buffers"
handoff-2,"53f9169 on signoff-19's final database (2 threads)",make handoff-views and make handoff-check,4,,,,,,,,,,"GDS, LEF, netlist, SPEF slow and fast, SDC func and shift (standalone), Liberty at three corners (fast an estimate); handoff-check PASS at slow, typical and fast (132 signal bits with arcs, 4 clocks, 17 listed exceptions); the database is not signed off"
eco-5,"a4e1eac with the clock nets' wires kept (uncommitted; 8 threads)",ECO stage to its detailed route (stopped),4,60506,,,0.153,0.082,,"DRT-1010 on stored clock wires at SRAM clock pins, one to three nets an attempt (5 nets in four attempts); no pass ended",,,"trial for signoff-19's clock slew miss; not committed"
rtl-4,"3b5363b to e53f62b (bench and scratch copies, 4 threads)",bench runs on the repaired RTL and on copies with one repair taken back,4,,,,,,,not run,,,"seed_commit, overrun, ring_update and reset_smp fail on the RTL before each repair (codeword 50 5284 for 5884; codeword 6 6f4e for 6ec0; long_overrun codeword 9 702d for 7954; ring_update codeword 0 4103 for 2b03; reset_smp codeword 24 4079 for 36e9) and pass after; make test passes (103.81 cycles a codeword, 222 cycles)"
signoff-21,"e53f62b in a clean clone (12 threads to detailed routing); ECO round, fill, GDS, own checks and sign-off at 706d639 (8 threads)",synthesis to detailed routing; ECO round; fill and GDS; own checks; full sign-off,4,61033,-1.721,-36.52,-1.542,-0.016,0 at every global route,"44 after 14 passes of the routing stage; ECO route 0 after 13 passes (48,779 after the first), antenna rounds 0",1241800,53.62,"tree stage -0.907 ns; global routing stage -1.333 ns; ECO before -2.156 ns (45 endpoints), estimated -1.542 ns after its repairs, routed -1.721 ns (56 endpoints, worst u_regen.code_select[9] to pair_i[25] through sg13g2_a221oi_1 on 166 fF); 80 antenna nets on the routed wires, 58 and 2 in the antenna rounds, 0 after; sign-off in the same make run FAIL only on the stale pending rows of antenna, routing, lvs and drc; own checks pass (clk_core 2.344/0.523 ns at slow max RC, hold cells 1.04%)"
signoff-21n,"e53f62b, a copy of signoff-21's routed stages (12 threads)",fill and GDS without the ECO round; own checks; full sign-off,4,61033,-2.156,-31.91,,0.006,,"router 44; sign-off: 8 Metal2 spacing, 33 Metal2 shorts, 7 shorts; DRC 4 M2.b",1238341,53.62,"SIGNOFF FAIL: lvs (5 shorts), clocks (stale pending row only); open: routing, antenna (67 nets), drc (4 M2.b), slack (-2.156 ns, 45 endpoints), electrical (13 slew, 3 capacitance); 21 pass; own checks pass (clk_core 2.349/0.524 ns at slow max RC, hold cells 0.97%, chains 969/970)"
eco-6,e53f62b with the clock nets' wires kept in the ECO route (uncommitted; 12 threads at low priority),ECO stage on signoff-21's routed stages (stopped in its detailed route),4,61033,-2.156,-31.91,-1.542,0.006,,"96,444 after the first pass of the ECO route (68,167 after the second), against 48,779 with every net routed again",,,"trial for signoff-19's clock slew miss: 2,273 clock nets kept their wires, 74,939 nets routed again; clock nets on SRAM pins and delay chains routed again to avoid DRT-1010; stopped at the end of its session in the second pass of its route (65,492 violations at 80%), not run again"
signoff-21r,"a9c4983 in a clean clone (RTL, constraints and flow as e53f62b), on signoff-21's final database",full sign-off,4,61033,-1.721,-36.52,,-0.016,,clean (sign-off drc and routing),1241800,53.62,"SIGNOFF OPEN: 26 pass; open slack (setup -1.721 ns, 56 endpoints; hold -0.016 ns at fast, 1 endpoint) and electrical (7 slew, 2 capacitance); routing, antenna, lvs, drc, clocks (clock slew 140.8 ps at typical), ir (0.134% VDD), power 72.55 mW pass; runs/signoff.csv from its --record"
place-6,706d639 with one site of cell padding in placement and at global routing (uncommitted; 6 threads),synthesis to detailed routing (stopped in its 11th pass),4,,-0.997,-115.84,,0.053,0,"152 after 10 passes (46,352 after the first)",,53.63,"tree stage -0.642 ns (TNS -36.64); global routing stage -0.997 ns, TNS -115.84 ns against -1.333 and -17.90 in signoff-21; the detailed route converged no faster; padding not adopted"
signoff-22,"f2a4bff (first start, 6 threads, stopped in detailed routing); 1b1ebf8 (second start, 6 threads)","synthesis to global routing (first start, stopped); synthesis to detailed routing (second start, in detailed routing at the landing)",4,,-0.261,-1.87,,0.076,0,,,54.31,"second start (1b1ebf8, the present RTL): tree stage -0.062 ns (TNS -0.14), first global routes -0.581 ns, global routing stage -0.261 ns (TNS -1.87); classes on 5_1_grt.odb: worst u_comb2 product to total -0.262 ns, 12 classes, none in the pair stage of u_regen; first start (f2a4bff): tree stage -0.161 ns, global routing stage -0.218 ns (TNS -1.85)"
signoff-23a,17badac in a clean clone (12 threads),synthesis to the tree stage (stopped in the global routing stage),4,,,,,,,,,54.31,"make signoff of 17badac repeated to the tree stage: u_regen.older_valid[1] hangs on the branch net clknet_4_1_0_clk_core_regs 683 um from its buffer, 380.8 ps estimated at typical on 4_cts.odb (flow/clock_slew.tcl); its synthesis, floorplan and placement serve run signoff-23"
signoff-23,618eb8e in a clean clone (12 threads; stages to placement from signoff-23a),tree stage to GDS with the ECO round; own checks and sign-off (stopped after lvs),4,,-0.553,,0.123,-0.003,0 at every global route,"routing stage 0 after 10 passes (47,248 after the first); ECO route 0 after 13 passes (46,927 after the first); antenna rounds 70, 9, 1, then 0 nets",,54.31,"tree stage: 2 clock pins buffered (flow/clock_stray_sinks.tcl), -0.062 ns TNS -0.14 ns; global routing stage -0.375 ns TNS -2.32 ns; detailed routing 1 h 28 min; ECO before -0.265 ns (9 endpoints), estimated +0.123 ns after its repairs, result -0.553 ns at 1 endpoint (u_regen.u_taken[0].u_finger[3].taken[8]), hold -0.003 ns (u_tap_bank[1] A_DIN[53]), slew 0, capacitance 1 (flow's extraction, func); clock slew at typical 116.5 ps before the ECO round and 113.4 ps after it (flow/clock_slew.tcl at 42a4496); the ECO's own clock slew step ran the copy before 42a4496 and did not time"
signoff-24,addf674 in a clean clone (12 threads; stages to detailed routing from signoff-23),ECO round to GDS; own checks; sign-off (stopped in its DRC check),4,,-0.249,,0.123,-0.006,0 at every global route,"ECO route 0 after 13 passes (47,155 after the first, 5,306 s); antenna rounds 85, 6, 2, then 0 nets; route after the last repair 0 (586 s)",,54.31,"clock sink balance (flow/eco_clock_balance.tcl): 9 SRAM clock moves, 9 gate clock moves, 3 new buffers, clk_core spread 0.686 to 0.461 ns in the ECO's terms before the route; routed -0.249 ns setup, -0.006 ns hold at u_tap_bank[1] A_DIN[53]; round after the last route: 5 SRAM input delay cells, 5 resizes, result +0.024 ns setup and +0.001 ns hold (flow's extraction, func); own checks pass, clk_core skew 0.572 ns at slow; its sign-off failed only on the stale slack row"
signoff-24r,73cb8db in a clean clone (every stage kept from signoff-24),own checks and full sign-off,4,,0.024,,,0.001,,clean (sign-off drc and routing),1253350,54.31,"SIGNOFF OPEN: 27 pass; open electrical (1 capacitance miss, place32890/X 310.8 fF against 300); slack, clocks, antenna, routing, lvs, drc, ir (0.18% VDD) pass; power 74.06 mW; own checks pass; runs/signoff.csv from its --record"
signoff-25,6fe36ab in a clean clone (12 threads; stages to detailed routing and fill from signoff-24r),ECO round (stopped in its round after the last route),4,,-0.249,,0.123,-0.006,0 at every global route,"ECO route 0 after 13 passes (47,155 after the first, 5,571 s); antenna rounds 85, 6, 2, then 0 nets",,,"same figures as signoff-24 up to the round after the last route, where 5 SRAM input delay cells went in and the weak-driver buffering stopped on an unset SLEW_MARGIN (cleared by the clock slew step's array unset SLEW_*); no database written"
signoff-26,5a1bbf6 in a clean clone (12 threads; stages to detailed routing and fill from signoff-24r),ECO round to GDS; own checks; full sign-off with --record,4,,-0.249,,0.061,-0.006,0 at every global route,"ECO route 0 after 13 passes (5,210 s); antenna rounds 85, 6, 2, then 0 nets; route after the last repair 0 (788 s); sign-off routing, drc and lvs pass",1253390,54.31,"round after the last route: 5 SRAM input delay cells, 2 weak drivers buffered (place32890 among them), 5 resizes; result +0.061 ns setup, +0.001 ns hold, capacitance 0 (flow's extraction, func); own checks pass, clk_core skew 0.572 ns; SIGNOFF FAIL only on the stale electrical pending row (every electrical item passes); runs/signoff.csv from its --record"
