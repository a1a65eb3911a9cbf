run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
01_trial_placement,2026-12-21,cbd1dc6,detailed placement,0.051,0.000,-0.001,0,n/a,5575,"ideal clocks; setup at SS, hold at FF; 44,251 cells plus 1,946 taps"
02_clock_tree,2026-12-21,009f9e7,hold repair,0.024,0.000,0.015,n/a,n/a,5784,"estimates at placement; SRAM clocks on own buffers within 12 ps of the register mean; back-end scripts uncommitted"
03_global_route_layers,2026-12-21,009f9e7,global route,0.024,0.000,0.013,0,n/a,5814,"adjustments 0.40 0.30 0.20 0.15 0.10 0.10 on M2 to M7; 54 overflow with 0.50 to 0.20"
04_macro_pin_tracks,2026-12-21,009f9e7,global route,0.024,0.000,0.013,0,n/a,5814,"detailed route stops at DRT-0073: scratchpad macros at y 80.190 are off the M4 tracks"
04_macro_pin_tracks_trial,2026-12-21,009f9e7,ECO and GDS,0.026,0.000,0.014,0,0,5827,"trial with the scratchpad snapped to y 80.160 in a copy of the floorplan script; sign-off groups layout, timing, decks, power and ir pass (setup 0.035, hold 0.014)"
05_backend_fixed_floorplan,2026-12-21,06d4c8a,ECO and GDS,0.058,0.000,0.014,0,0,5807,"floorplan height in eight-row steps (uncommitted), own build folder; sign-off electrical failed on the scan enable, see 06"
06_scan_enable_slew,2026-12-21,06d4c8a,ECO and GDS,0.058,0.000,0.013,0,0,5807,"repair_design with scan_en case analysis lifted; sign-off layout, timing, decks, power and ir groups pass; IR 1.63%"
07_first_signoff,2026-12-21,f147878,sign-off,0.058,0.000,0.013,0,0,5807,"SIGNOFF PASS: 28 passed; IR 1.62%; power 33.1 mW; 46,508 placed cells"
08_vt_recovery,2026-12-21,7515a88,sign-off groups,0.025,0.000,0.013,0,0,5807,"leakage recovery stage (uncommitted): 4,758 LVT cells to RVT; cell leakage at TT 12.41 to 9.83 uW; RVT 88.6%, LVT 11.4%; ten sign-off groups pass"
09_recovered_signoff,2026-12-21,3fb9c89,sign-off,0.032,0.000,0.013,0,0,5807,"SIGNOFF PASS after the leakage recovery from a clean build; RVT 88.1%; cell leakage 9.99 uW at TT"
10_router_drc_markers,2026-12-21,d9d5685,router check on the final DEF,n/a,n/a,n/a,0,0,n/a,"OpenROAD's router check in 48 tiles: 633 markers on detailed route, ECO and recovery alike; one-net markers a misreading shown by the GDS, 84 two-net markers at window seams pass the kit's deck"
11_drc_windows,2026-12-21,b5a8793,sign-off drc on 14 seeds,n/a,n/a,n/a,0,0,5810,"140 of 176 windows drawn by seeds 1 to 120, all 14 runs pass; the other 36 (macros, keep-out, one corner) pass the project's window check with the platform deck"
12_timing_correlation,2026-12-21,d9d5685,leakage recovery,n/a,n/a,n/a,0,n/a,n/a,"flow on sign-off's extraction within 1.4 ps of sign-off on the 200 worst setup endpoints; recovery margins 5 ps; cell leakage at TT 9.44 uW"
13_release,2026-12-21,4a04734,sign-off and release,0.005,0.000,0.0146,0,0,5810,"SIGNOFF PASS from a clean checkout: 29 passed, faults 9 of 9, die area 15,459.5 um2 within the goal; RVT 88.7%; cell leakage 9.43 uW at TT; IR 1.61%; power 33.1 mW"
14_release_1_1,2026-12-21,90da8ff,sign-off and release,0.005,0.000,0.0113,0,0,5914,"SIGNOFF PASS from a clean checkout: 29 passed, release 30 passed, faults 13 of 13; 840 spare cells (1.55% besides ties), each type within 19.3 um; handed-off constraints within 0.01 ps; RVT 91.5%; power 33.4 mW"
15_release_1_2_first,2026-12-22,ce5a62f,sign-off,0.005,0.000,0.0113,0,0,5914,"release 1.1 SIGNOFF PASS (29 passed); engineering change 1 SIGNOFF FAIL on one fault entry only: make echoed the abstract recheck's FAIL text without the fault; frozen 0 changes, 10 nets rerouted"
15_release_1_2,2026-12-22,012a4e2,sign-off and release,0.005,0.000,0.0113,0,0,5914,"release 1.1 SIGNOFF PASS (29 passed, faults 13 of 13) and engineering change 1 SIGNOFF PASS (30 passed, faults 5 of 5) from one clean make signoff; frozen 0 changes, 0 cells added, removed, moved or resized, 10 nets rerouted; masks M2 to M6 and V1 to V5; release 1.1 final DEF equal to run 14's"
16_grade_1ghz,2026-12-22,57c499d,sign-off,0.005,0.000,0.0146,0,0,5938,"the 1.0 GHz grade on the working build, no --record: 28 passed at 1.0 GHz SS; failed the reset fault (its copy read the working sources, fixed at 28ba586, then faults 13 of 13) and record; RVT 85.8%, LVT 14.2%, SLVT 0; IR 1.79%; power 36.8 mW"
17_release_1_3,2026-12-22,913dd03,sign-off and release,0.005,0.000,0.0146,0,0,5938,"release 1.3 from one clean make signoff: release 1.1 SIGNOFF PASS (29 passed), release 1.2 SIGNOFF PASS (30 passed), the 1.0 GHz grade SIGNOFF PASS (29 passed, faults 13 of 13), then --release PASS on each (record 20 of 20); release 1.1 and 1.2 final DEFs equal to run 15; grade setup +4.7 ps SS, hold +14.6 ps FF, RVT 85.8%, IR 1.79%, 36.8 mW"
18_compact_study,2026-12-22,10bc16f,global route and trial detailed route,0.0453,0.000,-0.0053,0,0,5616,"outline study of the compact at release 1.1's reserves: 139.32 x 92.88 (overflow 5 then 0), 136.08 x 90.72 (5 then 0, trial route clean), 132.84 x 88.56 (3 then 4; padded 2 then 0, then 2 with the final spare grid; not taken); taken 136.08 x 90.72 with a 15.12 um program channel and the placer aimed at 80%: overflow 0 and 0, placed setup +45.3 ps, trial route 0 violations, routed setup +49.6 ps; figures of the outline taken"
19_release_1_4,2026-12-23,906b15e,sign-off and release,0.005,0.000,0.0136,0,0,5916,"release 1.4 from one clean make -j 4 signoff SIGNOFF_FLAGS=--release (84 min 57 s): releases 1.1 (30 passed), 1.2 (31 passed) and 1.3 (30 passed) and the compact outline (30 passed, faults 13 of 13, record 20 of 20) all SIGNOFF PASS; releases 1.1 to 1.3 final DEFs and GDS equal to run 17; compact 136.08 x 90.72 um (12,345.2 um2), setup +5.2 ps SS, hold +13.6 ps FF, 33.2 mW, IR 1.47%, RVT 90.1%; figures of the compact outline"
20_lanes2_study,2026-12-23,f714ad1,global route and trial detailed route,0.0614,0.000,-0.0007,0,0,5745,"outline study of the two-lane derivative at release 1.1's reserves: 119.88 x 79.92 unflipped (overflow 1 then 0, trial route clean), 116.64 x 77.76 unflipped (0 then 0, trial route clean) and flipped (0 then 1), 113.40 x 75.60 flipped (1 then 1; 0 then 1 aimed at 80%; not taken); taken 116.64 x 77.76 flipped with the placer aimed at 80%: overflow 0 and 0, placed setup +61.4 ps, trial route 0 violations, routed setup +54.3 ps; figures of the outline taken, area is placed cells and macros"
21_release_1_5,2026-12-23,cf165b6,sign-off and release,0.005,0.000,0.0141,0,0,5918,"release 1.5 from one clean make -j 5 signoff SIGNOFF_FLAGS=--record (96 min 5 s): all five configurations SIGNOFF PASS; releases 1.1 to 1.4 final DEFs and GDS equal to run 19; the derivative 116.64 x 77.76 um (9,069.9 um2), setup +5.0 ps SS, hold +14.1 ps FF, 24.2 mW, IR 1.30%, RVT 94.2%, 12.08 cycles a vector and 149.0 MS/s; --release SIGNOFF PASS on all five on the same build, the derivative 30 passed, faults 14 of 14, record 20 of 20; figures of the derivative, area is cells and macros at sign-off"
22_release_1_6,2026-12-23,6e591d7,sign-off and release,0.005,0.000,0.0147,0,0,5906,"release 1.6 from one clean make -j 6 signoff SIGNOFF_FLAGS=--record (2 h 1 min 39 s): all seven configurations SIGNOFF PASS; releases 1.1 to 1.5 final DEFs and GDS equal to run 21; the power recovery on release 1.1's outline and abstract, setup +5.1 ps SS, hold +14.7 ps FF, 24.71 mW on the workload and 15.41 mW on rate80 (release 1.2 33.37 and 28.39), IR 1.19%, RVT 91.5%, clock gate enables +157.2 ps or more; --release SIGNOFF PASS on all seven on the same build, the recovery's two 30 passed each, faults 14 of 14, record 20 of 20; figures of the recovery, area is cells at sign-off"
