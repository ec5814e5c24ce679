run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilisation_pct,notes
synth-1,35219a9,synthesis,,,,,,517686,,first full-size synthesis at VOTE_COMPARATORS 18; 30437 cells
place-1,b73c496,detailed placement,0.23,0.00,-0.48,,,523828,55,func slow corner ideal clocks; hold before the tree
route-1,b677c81,sign-off,+0.185,0.000,-0.029,0,0,713433,56,whole sign-off run; hold figure is removal in the scan modes at the fast corner; setup and hold from sign-off extraction
route-2,b677c81,sign-off timing,+0.185,0.000,+0.035,0,0,713491,56,route-1 with the hold ECO (four delay cells); slack electrical and clocks only
signoff-1,b75b1a1,sign-off,+0.185,0.000,+0.035,0,0,713491,56,whole sign-off run on route-2: SIGNOFF PASS in every mode and corner
area-0,899c601,sign-off timing,-0.110,-0.323,+0.031,0,0,708926,55.8,routed baseline for the area classes; slack electrical and clocks only; cell area from scripts/area_classes.py without fill
area-1,899c601,sign-off timing,-0.255,-0.255,+0.008,0,0,699607,55.6,area-0 with tie cells rebuilt after placement (groups up to 100 um); slack electrical and clocks only
area-2,899c601,sign-off timing,-0.177,-0.177,+0.008,0,0,699186,55.6,area-1 with a hold margin of 0.05 ns on global routes; not kept
area-3,899c601,sign-off timing,-0.200,-0.200,+0.009,0,0,695382,55.5,area-1 with a hold margin just under zero on global routes; not kept
area-4,899c601,sign-off timing,-0.126,-0.521,+0.037,0,0,707168,55.8,area-0 with a hold margin just under zero on global routes; not kept
area-5,899c601,sign-off timing,-0.064,-0.100,+0.024,0,0,697292,55.6,area-0 with tie cells rebuilt after placement (groups up to 80 um); slack electrical and clocks only
signoff-2,72cd7d1,sign-off,+0.202,0.000,+0.051,0,0,703853,55.7,whole sign-off run; checksums equal to clean builds (repeat-1): SIGNOFF PASS in every mode and corner with the goals; scan chain and shift; clock; four-state; MBIST and macro tests of the routed netlist all pass
repeat-1,72cd7d1,repeat build,,,,,,703853,55.7,two clean builds side by side gave the same synthesis netlist; final DEF; routed netlist and GDS as signoff-2
release-1,ab8ce6d,sign-off (release),+0.202,0.000,+0.051,0,0,703853,55.7,make signoff --release from a clean checkout and empty build: SIGNOFF PASS with release bars; rebuilt 23 of 23; faults 9 of 9; record 16 of 16; every own check passes; checksums equal to signoff-2
signoff-3,1fa4354,sign-off,+0.100,0.000,+0.030,0,0,716928,56.0,spares and decap in the layout; whole sign-off with the extra DRC rules passed 30 checks but the clock fault's clean run failed at the tree stage (ME branch 1.905 ns); tree plan lowered to 1.9/1.5/1.5 ns in e373894 (setup +0.328; hold +0.031; record renewed by a partial run)
release-2,9202aee,sign-off (release),+0.328,0.000,+0.031,0,0,717290,56.0,make signoff --release from a clean checkout: SIGNOFF FAIL; 31 passed; faults 10 of 11 (timing_model_arc_scaled: the timing model check failed clean on five APB hold arcs up to 2.36 of the limit); every other own check passes; checksums equal to the main build
drc-1,86a6125,sign-off DRC,,,,,0,,,signoff --only drc on the release 1.1 GDS (e69310e7) with the kit's extra rules: 3 of 3 passed in 4392 s
release-3,86a6125,sign-off (release),+0.328,0.000,+0.031,0,0,717290,56.0,make signoff --release from a clean checkout and empty build: SIGNOFF PASS with release bars; rebuilt 23 of 23; faults 11 of 11; record 16 of 16; every own check passes incl. spare and decap reports; checksums equal to release-2 and the main build
fill-1,a2b498a,fill development,+0.124,0.000,+0.028,0,0,717290,56.0,density of the 1.1 GDS: 12 rules missed (all minima); six fill variants judged by the density table and the fill timing check; 1 um spacing to every wire took the clock nets +8.4% and scan hold to -0.006 ns with fill; released variant: 0.6/1.0 um to wires and a clock keep-out of 2 um beside and 1 um over and under; every density rule but TM2.c met; timing with fill +0.124 / +0.028 ns; DRC trial on the first variant clean but density; LVS trial on the released one clean
density-1,a2b498a,sign-off DRC (density configuration),,,,,0,,,signoff --only drc under signoff/myrtle_vfi_density.toml on the 1.2 GDS (8e301a7c): main and extra rules clean; density: TM2.c only (open by its pending row); 4431 s
release-4,a2b498a,sign-off (release),+0.328,0.000,+0.031,0,0,717290,56.0,make signoff --release from a clean checkout and empty build: SIGNOFF PASS with release bars; rebuilt 23 of 23; faults 11 of 11; record 16 of 16; every own check passes incl. fill layers and density table and fill timing (setup +0.124 and hold +0.028 ns with fill); checksums equal to the main build and a third clean build
timed-1,db389e0,timed pattern simulation (development),+0.328,0.000,+0.031,0,0,717290,56.0,16 files x slow/fast x plain/filled on the routed netlist with SDF and timing checks: first set on the unchanged SDF left 16087 SRAM checks and 78 port wires unapplied and 20 SRAM read paths at default (13506-79342 SRAM hold rows a file at fast); simulation copy of the SDF and a 50 ns settle made 64 of 64 pass with no violation (865 s at 12 jobs); crossings bracketed with the end of test moved by the core period; period cut and race resized after their first runs
release-5,7851e30,sign-off (release),+0.328,0.000,+0.031,0,0,717290,56.0,make signoff --release from a clean checkout and empty build: SIGNOFF PASS with release bars; rebuilt 23 of 23; faults 11 of 11; record 16 of 16; every own check passes incl. 64 of 64 timed pattern runs (807 s) and the annotation, crossing, margin and timing-fault checks; 6330 s; checksums equal to release-4 and the main build
eco1-1,bc74294,metal fix eco1 (development),+0.07,0.00,+0.08,0,0,717290,56.0,flow's own timing after the fix; 24 spares of groups 10 19 20 29 within 308 um; route on held wiring: attempt 1 DRT-0073 on spare_29_oai21_0 (left out); attempt 2 ODB-0465 writing held patches (held wiring dropped before write); attempt 3 0 violations 0 antennas; frozen PASS nets_rerouted 63; 187 s route stage
eco1-record,c032f73,sign-off (record),+0.328,0.000,+0.033,0,47,717290,56.0,signoff --record on myrtle_vfi_eco1: 31 checks pass; drc fails on 47 M2Fil.c to M5Fil.c markers (release 1.3 fill 0.405 um from wires routed off their guide's layer); 14 figures recorded; 79 min
release-6,05e71c2,sign-off (release),+0.328,0.000,+0.033,0,0,717290,56.0,make signoff --release from a clean checkout and empty build: SIGNOFF PASS for myrtle_vfi (32 checks) and myrtle_vfi_eco1 (33 checks; frozen 0 cells changed and 63 nets rerouted); base checksums equal release 1.3; every own check of the eco1 layout passes incl. 64 of 64 timed runs; GDS comparison changes only Via1-4 and Metal2-5; 5158 s
density-2,05e71c2,sign-off DRC (density configuration),,,,,0,,,signoff --only drc under signoff/myrtle_vfi_eco1_density.toml on the 1.4 GDS (3a5372ba): main and extra rules clean; density: TM2.c only (open by its pending row); 3462 s
power-1,05e71c2,sign-off power and IR (release 1.4 counted),,,,,,,,release 1.4 layout under its own configuration plus the counted SRAM power input (PF 1.2734 mW a bank): power_mw 38.166 (27.979 as reported); IR drop 0.378% (4.539 mV); macro-power-check PASS; 1067 s
power-2,3c1332e,sign-off power (release 2.0 layout),,,,,,,,signoff --only power on the routed layout with every change of the revision; counted 32.702 mW (release 1.4: 38.166); trials 35.084 and 34.912 on partial changes; macro-power-check PASS (PF 10.8195/10.8197 mW WB 3.0216/3.0215 mW); macro_mw regenerated (PF 1.0770 WB 0.4467)
signoff-4,4108d3e,sign-off (record),+0.255,0.000,+0.028,0,0,725080,,make signoff SIGNOFF_FLAGS=--record on the main build: 30 checks pass; goals fail on power_mw 34.65 (goal 34.4; clk tree 7.10 mW with the 175 um clustering and release 1.4's pins); 14 figures recorded; own checks: timed runs stopped by the synchroniser check (fixed in 4108d3e), drop-in timing-model comparison fails (26 arcs)
density-3,4108d3e,sign-off DRC (density configuration),,,,,0,,,signoff --only drc under signoff/myrtle_vfi_density.toml on the release 2.0 GDS (8c8277fe): main and extra rules clean; density: TM2.c only (open by its pending row); 4251 s
release-7,b3ff6bf,sign-off (release),+0.255,0.000,+0.028,0,0,725081,56.1,make gds views tester-patterns then make signoff --release on a clean checkout with an empty build: SIGNOFF FAIL on power_mw 34.65 (goal 34.4) alone; 31 checks pass; rebuilt 23 of 23; faults 11 of 11; record 16 of 16; own checks: 64 of 64 timed runs; fails: tester-crossings (6 slow filled runs), tester-timed-bad (cut period), check-dropin (26 arcs), fill-timing (SRAM lead 0.263 ns); macro power check failed on a make variable clash and passed after ef3f3a9 on the same build; 2661 s
signoff-5,f912689,sign-off (record),+0.276,0.000,+0.001,0,0,711678,,make signoff SIGNOFF_FLAGS=--record on the main build (release 2.1 layout): 30 checks pass; power_mw 33.04 (goal 34.4 met); faults fail on two clean copies (decap droop on release-1 power groups, mended in 2cd574d; clock report at the tree stage, open); own checks fail: check-dropin (92 out_data arcs, pclk tree spread), tester-timed-bad (race case), decap-report
release-8,2cd574d,sign-off (release),+0.276,0.000,+0.001,0,0,711678,56,make gds views tester-patterns then make signoff --release on a clean clone with an empty build: SIGNOFF FAIL on faults (clock_sram_on_root: clean copy fails the clock report at the tree stage) alone; 31 checks pass; goals met (33.04 mW); rebuilt 23 of 23; record 16 of 16; own checks fail: check-dropin (96 arcs), tester-timed-bad (race case); 25 min
signoff-6,9c3cc5b,sign-off (record),+0.274,0.000,+0.003,0,0,710817,,make signoff SIGNOFF_FLAGS=--record on a clean clone (tree-stage SRAM pin move): 29 checks pass; faults pass every planted fault (pending row removed in 00be8d9); rebuilt fails on the views and patterns of the previous layout (renewed in 00be8d9); own checks fail: timed runs 50 of 64 (MBIST restart, fixed in d8819a0), fill timing 47 of 50 (setup with fill -0.003 ns, fixed in 2d05d27), check-dropin (100 arcs); a release run on 338b220 was stopped after rebuilt 23 of 23
signoff-7,2d05d27,sign-off (record),+0.275,0.000,+0.003,0,0,710870,56,make gds views tester-patterns then make signoff SIGNOFF_FLAGS=--record on a clean clone (fill-aware ECO setup repair): 30 checks pass; faults 6 of 6; rebuilt fails on the views of the previous layout (renewed in 858dd6d); power_mw 33.03; own checks: 64 of 64 timed runs (14 with violations in the restart window), fill timing 50 of 50; fails: check-dropin (100 arcs); 45 min
density-4,2d05d27,sign-off DRC (density configuration),,,,,0,,,signoff --only drc under signoff/myrtle_vfi_density.toml on the release 2.1 GDS (419f0208) in the main build: main and extra rules clean; density: TM2.c only (open by its pending row); 1888 s
release-10,858dd6d,sign-off (release),+0.275,0.000,+0.003,0,0,710870,56,make gds views tester-patterns then make signoff --release on a clean clone with an empty build: SIGNOFF PASS (32 checks; rebuilt 23 of 23; faults 11 of 11; record 16 of 16); layout equal to run signoff-7 (GDS 419f0208); own checks: 64 of 64 timed runs, fill timing 50 of 50; fails: check-dropin (100 arcs); 27 min
signoff-8,2f4a0ba,sign-off (record),+0.297,0.000,+0.027,0,0,710537,55.8,make gds views tester-patterns then make signoff SIGNOFF_FLAGS=--record on a clean clone (drop-in mend: output port registers beside their pins after the tree with repeaters on their stitches; port match; per-register pclk trim; tck delay at the APB mux; late clk branches sized; hold ECO by corner): 29 checks pass; rebuilt fails on the views and patterns of release 2.1 (renewed from this run); power_mw 33.10; faults 6 of 6; own checks all pass (drop-in 0 faults; 64 of 64 timed runs with no restart-window violation; fill timing 50 of 50); a first attempt on an earlier form of the change without the stitch repeaters failed the scan stitch length (285 um) and the scan fault's clean copy; 49 min
density-5,2f4a0ba,sign-off DRC (density configuration),,,,,0,,,signoff --only drc under signoff/myrtle_vfi_density.toml on the release 2.2 GDS (af936972) of run signoff-8: main and extra rules clean; density: TM2.c only (open by its pending row); 1785 s
release-11,56a7a80,sign-off (release),+0.297,0.000,+0.027,0,0,710537,55.8,make gds views tester-patterns then make signoff --release on a clean clone with an empty build: SIGNOFF PASS (31 checks; lock N/A in the clone and PASS 3 of 3 on the main checkout; rebuilt 23 of 23; faults 11 of 11; record 16 of 16); layout equal to run signoff-8 (GDS af936972); own checks all pass (drop-in 0 faults; 64 of 64 timed runs; fill timing 50 of 50); density table TM2.c only; 33 min
