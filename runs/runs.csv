Run,Level,Stage reached,WNS core_clk (ns),TNS core_clk (ns),Hold WNS (ns),GR overflow,DRC count,Cell area (um2),Record
synth_pair_depth,superlayer,synthesis,-,-,-,-,-,"458428 (depth 6; 28,704 cells in the flow)",synth_pair_depth.rst
place first RTL,superlayer,global placement,+0.738 (ideal clocks),0,-0.60 (ideal clocks),-,-,629125,superlayer_place.rst
place PAIR_DEPTH 6,superlayer,global placement,+0.652 (ideal clocks),0,-0.60 (ideal clocks),-,-,612112 (53.1% of free core),superlayer_place.rst
route 1,superlayer,GDS,+0.538 after tree; -1.072 at sign-off,0 / -2.628 at sign-off,-0.018 at sign-off,0,0 (router); 177 opens at sign-off,1315447 (design),superlayer_route.rst; superlayer_signoff.rst
place regions,concentrator,global placement,-6.536 (ideal clocks),-682.8,-,-,-,-,concentrator_route.rst
place stations by pin,concentrator,global placement,-0.55 (ideal clocks),-7.41,-,-,-,349000 (logic),concentrator_route.rst
place stations kept,concentrator,global placement,+0.116 (ideal clocks),0,-0.46 (ideal clocks),-,-,17404 instances,concentrator_route.rst
route 8,concentrator,detailed routing (unfinished),+0.08 after tree; -0.93 at global route,-34.55 at global route,-0.99 at global route,16278,9411 after 3 iterations,-,concentrator_route.rst
place SRAMs west 291 um,concentrator,global route (trial),-,-,-,4064,-,-,concentrator_route2.rst
route 2,concentrator,GDS,+0.676 at sign-off,0,-0.158 (shift) at sign-off,0,0 (router),574258,concentrator_route2.rst
route 3,concentrator,GDS,+0.48 at global route; +0.533 at sign-off,0,+0.017 at sign-off,0,0 (router); deck running,590161,concentrator_route2.rst
route 2 (grt A),superlayer,global route,-,-,-,805,-,-,superlayer_route2.rst
route 2 (grt B),superlayer,global route,-0.463 at global route,-0.76,+0.080,0,-,1320225,superlayer_route2.rst
route 2 (C),superlayer,detailed route (ECO failed),+0.061 at global route; -0.308 routed,-0.726,-0.092,0,0,1321566,superlayer_route2.rst
route 2 (D),superlayer,GDS and views (ECO stopped),+0.076 at global route; -0.369 routed; -0.960 at sign-off,-0.857 / -7.066 at sign-off,-0.087 / -0.069 at sign-off,0,0 (router and DRC deck),1321464,superlayer_route2.rst
mutants round 2,both,mutants,-,-,-,-,-,-,mutants.rst
mutants partition bench,superlayer,mutants,-,-,-,-,-,-,mutants.rst
route 4,concentrator,GDS,+0.853 at sign-off,0,+0.031 at sign-off,0,0 (router); deck not run,585006,concentrator_route2.rst
cts bands (experiment),superlayer,clock tree (placement parasitics),+0.674 after repair,0,+0.080,-,-,-,superlayer_cts_bands.rst
route 3 (clean checkout),superlayer,GDS and sign-off,+0.158 at global route; -0.645 routed; +0.203 at sign-off,-2.947 routed; 0 at sign-off,-0.028 routed; +0.075 at sign-off,0,0 (router); 1 M2.b (deck),720206,superlayer_route3.rst
route 5 (clean checkout),concentrator,GDS and sign-off,+0.077 at sign-off,0,-0.046 at sign-off,0,0 (router); deck killed,583980,concentrator_route3.rst
route 6 (leaf buffers moved),concentrator,GDS and sign-off; deck alone,+0.173 at sign-off,0,-0.005 at sign-off,0,0 (router); deck 4 M2.b (partition notch x4); maximal part killed,584095,concentrator_route3.rst
route 6 with the ECO stage (trial),concentrator,ECO and sign-off of slack / electrical / clocks / routing,+0.176 at sign-off,0,+0.081 at sign-off,0,0 (router); deck not run,-,concentrator_eco.rst
route 4 (ECO on the reroute),superlayer,GDS and sign-off,+0.197 at sign-off,0,+0.070 at sign-off,0,0 (router); 0 (deck); 1 antenna net,720291,superlayer_route4.rst
route 7 (top ECO stage),concentrator,GDS and sign-off without the deck,+0.510 routed; +0.505 at sign-off,0,+0.017 routed; +0.074 at sign-off,0,0 (router); deck not run,582987,concentrator_route7.rst
route 8 (event SRAM clock delay),concentrator,GDS; sign-off of parasitics / placement / slack / electrical / clocks,+0.512 routed; +0.496 at sign-off,0,+0.003 routed; +0.069 at sign-off,0,0 (router); deck not run,584407,concentrator_route8.rst
route 5 (diode at the hold buffer),superlayer,GDS and sign-off,+0.198 at sign-off,0,+0.070 at sign-off,0,0 (router); 0 (deck); 0 antenna nets,720297,superlayer_route5.rst
route bands (tree by bands),superlayer,GDS; sign-off of lock / design / equiv / crossings,+0.110 after the ECO,0,+0.075 after the ECO,0,0 (router),719124,superlayer_cts_bands2.rst
route 9 (SRAM clock delay in make),concentrator,GDS and full sign-off with the deck,+0.545 at sign-off,0,+0.029 at sign-off; -0.006 flat,0,0 (router); 0 (deck),591585,concentrator_route9.rst
route 10 (downlink hold in the ECO),concentrator,GDS and full sign-off with the deck,+0.545 at sign-off,0,+0.077 at sign-off; +0.051 flat,0,0 (router); 0 (deck),591727,concentrator_route9.rst
route 6 (make signoff at 64b8753),superlayer,GDS and views; stopped during the top's route after the RTL change,+0.110 after the ECO,0,+0.075 after the ECO,0,0 (router),-,superlayer_route7.rst
route 7 (make signoff at b42380f),superlayer,GDS and full sign-off: FAIL on routing and LVS,+0.097 at sign-off,0,+0.064 at sign-off,0,43 shorts of one net (router); 0 (deck),731350,superlayer_route7.rst
route 11 (make signoff at b42380f),concentrator,GDS and full sign-off: FAIL on LVS (the partition not shown clean) and levels; deck clean after 3312 s,+0.907 after the ECO; flat +0.097,0,+0.080 after the ECO; flat +0.058,0,0 (router),-,concentrator_route11.rst
views 1 (databases of make signoff at b42380f),both,hand-off views built and read back: PASS,-,-,-,-,-,-,views.rst
keep-out trial (commit 3390857),superlayer,global route,+0.010 after the route's repair,0,+0.080 after the route's repair,0,-,-,superlayer_sram_rows.rst
incremental ECO trial (route 7's routed database),superlayer,ECO and its last session,+0.127 (ECO extraction),0,+0.080 (ECO extraction),-,0 (router),-,superlayer_sram_rows.rst
outline trial (4:1 at global route),both,global route of both levels,partition +0.060; top +0.30 after the route's repair,0,partition +0.053; top +0.08,0,-,-,outline_trial.rst
route 8 (make signoff at 480bc9f),superlayer,GDS and full sign-off: SIGNOFF PASS,+0.143 at sign-off,0,+0.079 at sign-off,0,0 (router); 0 (deck),733453,superlayer_route8.rst
route 12 (make signoff at 480bc9f),concentrator,GDS and full sign-off: FAIL on one clock pin's slew (170.2 ps against 150),+0.369 at sign-off,0,+0.081 at sign-off,0,0 (router); 0 (deck),583760,concentrator_route12.rst
route 12 second run (ECO moves the far register),concentrator,GDS and full sign-off: FAIL on a clock leaf's fanout (9 against 8),+0.335 after the ECO,0,+0.073 after the ECO,0,0 (router),-,concentrator_route12.rst
route 12 third run (ECO buffers the far register),concentrator,GDS and full sign-off: SIGNOFF PASS; clock report over all levels FAIL at slow (skew 0.722 ns),+0.369 at sign-off; flat +0.143,0,+0.081 at sign-off; flat +0.079,0,0 (router); 0 (deck),583785,concentrator_route12.rst
early-register trial: tree and global route (scratch from route 12's placement),concentrator,global route,+0.38 after repair,0,+0.08 after repair,0,-,-,concentrator_early_register.rst
early-register trial: ECO on route 12's routed database,concentrator,ECO (routed),+0.341 after the ECO,0,+0.081 after the ECO,0,0 (router),-,concentrator_early_register.rst
route 9 (make signoff at 9ebfd13 from a clean checkout),superlayer,GDS and full sign-off: SIGNOFF PASS,+0.143 at sign-off,0,+0.079 at sign-off,0,0 (router); 0 (deck),733453,superlayer_route9.rst
route 13 (make signoff at 9ebfd13 from a clean checkout),concentrator,GDS and full sign-off: SIGNOFF PASS; clock report over all levels PASS (core_clk skew 0.457 ns slow),+0.406 at sign-off; flat +0.143,0,+0.076 at sign-off; flat +0.078,0,0 (router); 0 (deck),582818,concentrator_route13.rst
release 1.0 (signoff run --release on routes 9 and 13),both,release sign-off: SIGNOFF PASS at both levels,partition +0.143; top +0.406,0,partition +0.079; top +0.076,0,0 (router); 0 (deck),-,release_1_0.rst
4:1 outline at global route (commits 5449692 and 6322c08),both,global route (partition also to GDS),partition +0.006; top +0.66 after the route's repair,0,+0.08 (top),0 / 0,0 (partition router),631500 placed (partition),outline_4to1_global_route.rst
"route 10 (make signoff at 6322c08, first 1.1 clone, empty build folder)",superlayer,GDS and full sign-off: SIGNOFF FAIL (slack),-0.320 at sign-off,-0.856,+0.078 at sign-off,0,0 (router); 0 (deck),734847,superlayer_route10.rst
"route 14 (make signoff at 6322c08, on partition route 10)",concentrator,"GDS and full sign-off: SIGNOFF FAIL (levels, from the partition); clock report PASS (core_clk skew 0.594 ns slow); flat func slow FAIL (-0.32, partition path)",+0.541 at sign-off,0,+0.072 at sign-off,0,0 (router); 0 (deck),597723,release_1_1.rst
"route 11 (make signoff at 43bb237 and 2cf9944, release 1.1 build's clone, partition rebuilt from the ECO finish)",superlayer,"GDS and full sign-off: SIGNOFF PASS (29 checks, lock applied)",+0.017 at sign-off,0,+0.075 at sign-off,0,0 (router); 0 (deck),735189,release_1_1.rst
"route 15 (make signoff at 2cf9944, top rebuilt from its ECO)",concentrator,"GDS and full sign-off: SIGNOFF PASS (30 checks, lock applied); clock report over all levels PASS (core_clk skew 0.443 ns slow)",+0.584 at sign-off; flat +0.017,0,+0.064 at sign-off; flat +0.051,0,0 (router); 0 (deck),612260,release_1_1.rst
views 1.1 (make views on routes 11 and 15),both,hand-off views: read_views PASS; partition views equal to those the top was closed with,-,-,-,-,-,-,release_1_1.rst
"release 1.1 (signoff run --release on routes 11 and 15, lock applied)",both,release sign-off: SIGNOFF PASS at both levels (30 and 31 checks),partition +0.017; top +0.584,0,partition +0.075; top +0.064,0,0 (router); 0 (deck),-,release_1_1.rst
"route 11 rebuilt (make signoff at 07ebd58, fresh clone, empty build folder)",superlayer,"GDS and full sign-off: SIGNOFF PASS (29 checks, lock applied); netlist, DEF and GDS digest equal to route 11's",+0.017 at sign-off,0,+0.075 at sign-off,0,0 (router); 0 (deck),735189,release_1_1.rst
"route 15 rebuilt (make signoff at 07ebd58, on the rebuilt partition)",concentrator,"GDS and full sign-off: SIGNOFF PASS (30 checks, lock applied); 14 of 14 project checks; netlist, DEF and GDS digest equal to route 15's",+0.584 at sign-off; flat +0.017,0,+0.064 at sign-off; flat +0.051,0,0 (router); 0 (deck),612260,release_1_1.rst
"views and release 1.1 on the rebuild (07ebd58)",both,"hand-off views: read_views PASS; release sign-off: SIGNOFF PASS at both levels (30 and 31 checks, lock applied)",partition +0.017; top +0.584,0,partition +0.075; top +0.064,0,0 (router); 0 (deck),-,release_1_1.rst
"routes 11 and 15 at b97bd1a (make signoff twice, in a clone of its own, on a copy of the release build; ECOs stop on a miss)",both,"first run: SIGNOFF PASS at both levels, 15 of 16 project checks (top scan-shift compile killed out of memory, then PASS alone); second run 16 of 16; netlists, DEF files and GDS digests equal to routes 11 and 15",partition +0.017; top +0.584; flat +0.017,0,partition +0.075; top +0.064; flat +0.051,0,0 (router); 0 (deck),735189 / 612260,eco_stop.rst
"tap buffers at their pins (trial, branch tap-experiment, on the folder of b97bd1a)",concentrator,"tree, global and detailed route, ECO's first reading; stopped in the ECO: west partition pins still 0.18 to 0.27 ns late, 1,163 early registers (166 before)",+0.775 before the ECO,-,+0.034 before the ECO,-,-,-,tap_buffers_trial.rst
"top clock lanes (trial, 4b05619, FLOW_RELEASE=1.2, on the folder of b97bd1a)",concentrator,"tree, global and detailed route, ECO's first reading; stopped in the ECO: west pins 0.19 to 0.24 ns late, 842 early registers, 2,707 ECO stages",+0.547 before the ECO,-,-0.083 before the ECO,-,-,-,top_clock_lanes.rst
"top clock lanes and spacing rule (trial, 1369cfe, FLOW_RELEASE=1.2, on the folder of b97bd1a)",concentrator,"through the ECO: no clock stage in the ECO, pins within 0.10 ns, skew over all levels before the ECO 0.487 / 0.519 ns (slow)",+0.741 after the ECO,0,+0.074 after the ECO,0,0 (router),-,top_clock_lanes.rst
partition reorder lanes (placement trials on the 1.1 rebuild's floorplan; lanes of layers 0 and 1 in the north band or the central band),superlayer,"placement, tree step and repair, global route without repair; no detailed route, ECO or sign-off","north band: +0.055 at the tree step, -1.511 at global route without repair (flow -4.604); central band: -2.083",north -52; central -60 (flow -170),-,-,-,-,partition_margin_cause.rst
"partition ECO close without buffering (trial, branch eco-skip-buffer, on the partition of the 1.2 build at 7483eca)",superlayer,"ECO's last session: repair, reroute of 16 nets, extraction",+0.198 after the ECO (flow +0.017),0,+0.073 after the ECO,-,-,-,partition_margin_cause.rst
"release 1.2 build, run 2 (make signoff at 44137b1, folder started empty at 7483eca)",both,"partition to views and sign-off (SIGNOFF PASS); top stopped at global route: GRT-0116, 9 overflows (Metal3 4, Metal5 5)",partition +0.198 after its ECO,0,partition +0.073 after its ECO,9 (top),-,734917 (partition),release_1_2.rst
"routes 12 and 16: release 1.2 build, run 3 (make signoff at 061bf57)",both,"GDS and full sign-off: SIGNOFF PASS at both levels (29 and 30 checks, lock applied); 14 of 14 project checks; views read back; release runs SIGNOFF PASS (30 and 31 checks); no clock stage in the top ECO",partition +0.198; top +0.728; flat +0.198,0,partition +0.077; top +0.080; flat +0.043,0,0 (router); 0 (deck),734917 / 605213,release_1_2.rst
"routes 12 and 16 rebuilt (make signoff at 53474c8, build inputs of 061bf57, empty build folder, one run)",both,"GDS and full sign-off: SIGNOFF PASS at both levels (29 and 30 checks, lock applied); 14 of 14 project checks; views read back; release runs SIGNOFF PASS (30 and 31 checks); netlists, DEF files, GDS digests and views equal to routes 12 and 16",partition +0.198; top +0.728; flat +0.198,0,partition +0.077; top +0.080; flat +0.043,0,0 (router); 0 (deck),734917 / 605213,release_1_2.rst
"strict antenna deck on release 1.2 (top route 16's GDS with the partitions; partition route 12 alone)",both,"antenna_strict.py: FAIL, five partition nets flagged, one (A_ADDR[6] of the layer 2 buffer SRAM, first named A_ADDR[2] by the nearest pin) at 250 over 220; the same on both GDS files",-,-,-,-,-,-,antenna_strict.rst
"route 17: top from its clock tree at b3681d6 (lane buffers on their rows and fixed), make signoff on a copy of the 1.2 rebuild's folder (partition route 12 reused)",concentrator,"GDS and full sign-off: SIGNOFF PASS (30 checks, lock applied); 17 of 17 project checks (clock_lanes PASS); views read back; release run SIGNOFF PASS (31 checks); antenna_strict run apart: FAIL (partition net at 250)",top +0.555; flat +0.198,0,top +0.077; flat +0.036,0,0 (router); 0 (deck),605090,clock_lanes.rst
"route 13 trial: partition ECO diode on A_ADDR[2] (c567523), make signoff from an empty folder, stopped in the top's global route",superlayer,"ECO, final stage and views; antenna_strict.py on the partition GDS: FAIL, the same gate at 250 (the flagged gate is on A_ADDR[6]'s net, the diode on A_ADDR[2]'s)",+0.196 after the ECO,0,+0.073 after the ECO,-,-,-,antenna_strict.rst
"routes 13 and 18: make signoff at caf1039 (ECO diode on A_ADDR[6] of the layer 2 buffer SRAM), partition from its ECO's last session, top from synthesis, in the trial's folder",both,"GDS and full sign-off: SIGNOFF PASS at both levels (29 and 30 checks, lock applied); antenna_strict.py: partitions pass, FAIL on B_ADDR[1] of the top's first event SRAM at 240.9; the other project checks pass (signoff_all: 17 passed, 1 failed in 11,777 s from the partition ECO restart)",partition +0.195; top +0.490; flat +0.195,0,partition +0.077; top +0.081; flat +0.077,0,0 (router); 0 (deck),734923 / 604948,antenna_strict.rst
"bx aim trial (branch bx-aim, b546a7a): top from synthesis on a copy of route 13's partition folder, registers aimed at the extracted partition insertion",concentrator,"tree step and global route; stopped by hand in detailed route (second optimization iteration)",+0.07 after the tree repair,-,+0.07 after the tree repair,-,-,-,bx_aim_trial.rst
"route 14: partition from synthesis with the mended RTL (make signoff from an empty folder at 225555f, 10 threads; the partition's build inputs equal 8a395c8's)",superlayer,"GDS and full sign-off: first run FAIL on crossings (1,024 hit FIFO words reset from core_clk, unlisted); with the storage reset listed (scheme other) SIGNOFF PASS (29 checks, lock applied), twice",-0.404 before the ECO; +0.141 at sign-off,0,-0.017 before the ECO; +0.004 at sign-off,0,0 (router); 0 (deck),763210,rtl_mends.rst
route 19: top from synthesis on route 14's views (diode beside B_ADDR[1] of u_event_sram_0 in the ECO),concentrator,ECO stopped (FLW-0047): A_DIN[30] and A_DIN[29] of u_event_sram_0 at 0.457 and 0.392 ns against the fast SRAM view's 0.38 ns after the ECO's reroute and antenna round,+0.252 before the ECO; +0.254 after it,0,+0.009 before the ECO; +0.081 after it,0,-,-,rtl_mends.rst
"route 20: top from synthesis on route 14's views with the ECO's slew session (make signoff at 8a395c8, top bench of ae6e8e8)",concentrator,"GDS and full sign-off: in make signoff FAIL on mutants alone (25 of 30, mutant 8 not set aside on a loaded machine); the top's sign-off run alone SIGNOFF PASS (30 checks, lock applied); project checks pass but antenna_strict (partition gate pair at 224.4)",top +0.395; flat +0.141,0,top +0.081; flat +0.004,0,0 (router); 0 (deck),602240,rtl_mends.rst
antenna gate identification on route 14's partition GDS (KLayout netlist extraction in a window around the gate),superlayer,"the gate at (354.49, 328.2) is on A_ADDR[4] of the layer 2 buffer SRAM (net16773), not on the nearest pins",-,-,-,-,-,-,routes_15_21.rst
"route 15: partition from route 14's first ECO session, diode beside A_ADDR[4] and hold repaired below 0.03 ns in the last session (make signoff at ae91602; sign-off again with the bench of 94ba125)",superlayer,"GDS and full sign-off: SIGNOFF PASS (29 checks, lock applied) with both benches; release run SIGNOFF PASS (30 checks)",-0.404 before the ECO; +0.129 at sign-off,0,+0.004 before the last ECO session; +0.049 at sign-off,0,0 (router); 0 (deck),763282,routes_15_21.rst
route 21: top from synthesis on route 15's views (make signoff at ae91602; the top's sign-off run alone with the bench of 94ba125),concentrator,"GDS and full sign-off: make signoff 18 of 18 in 10,332 s (top SIGNOFF PASS, 30 checks, lock applied, mutants 26 of 30 with mutant 8 not set aside; antenna_strict PASS, 204.5 at most); views read back; release runs SIGNOFF PASS (30 and 31 checks)",+0.530 after the ECO; top +0.631; flat +0.129,0,+0.029 before the ECO; top +0.080; flat +0.027,0,0 (router); 0 (deck),593641,routes_15_21.rst
