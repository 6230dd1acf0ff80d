run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
01_first_synthesis,2990dfc,synthesis,0.18 (estimate),0,n/a,n/a,n/a,992989,NUM_CHANNELS 5; 44974 cells
01_first_synthesis,2990dfc,synthesis,0.16 (estimate),0,n/a,n/a,n/a,934260,NUM_CHANNELS 3 by parameter override; 41727 cells
02_first_signoff,a137034,routed and signed off (FAIL),0.62,0,-0.015 (shift fast),0,0,1205446,first whole sign-off; 24 checks passed
03_final_layout,fefa0c6,routed,1.112,0,0.036 (fast),0,0,1201151,flow report with nominal extraction; 55151 instances
03_final_signoff,fefa0c6,signed off (SIGNOFF PASS),1.310,0,0.080 (fast),0,0,1201162,whole sign-off; 29 checks passed; 55153 placed instances
04_closure_layout,38e748d,routed,0.653,0,0.069 (fast),0,0,1174116,flow report with nominal extraction; 52480 instances; die 4491527 um2
04_closure_signoff,38e748d,signed off except record (SIGNOFF FAIL),0.875,0,0.072 (shift fast),0,0,1174133,whole sign-off; 28 checks passed; record not yet renewed
05_recorded_signoff,254e817,signed off (SIGNOFF PASS) from a clean checkout,0.875,0,0.072 (shift fast),0,0,1174133,make signoff --record; 30 checks passed; own checks passed
05_release,9430813,released (SIGNOFF PASS with --release) from a clean checkout,0.875,0,0.072 (shift fast),0,0,1174133,make signoff --release; 31 checks passed; 12 faults caught; own checks passed
06_size_attempts,05d2d43,synthesis of pass_scheduler alone,n/a,n/a,n/a,n/a,n/a,n/a,three size attempts before the review; 20263 / 17457 / 15305 cells alone
06_first_layout,14282bb,routed,0.397,0,0.046 (fast),0,0,984733,1.1 netlist before the review fixes; growth 1.09; utilization 51.3%
06_release_1_1_layout,9a6cb14,routed,0.731,0,0.088 (fast),0,0,1037008,flow report with nominal extraction; 50305 instances; die 4150549 um2
06_release_1_1_signoff,9a6cb14,signed off (SIGNOFF PASS) from a clean checkout,0.586,0,0.091 (fast),0,0,1037010,make signoff --record; 30 checks passed; own checks passed
06_ci_equivalence,872a263,CI on a clean checkout (FAIL),n/a,n/a,n/a,n/a,n/a,n/a,equivalence of the placed netlist undecided after 12 min (exit 2); placement repair had rebuilt logic cones
06_release_1_1_layout_b,3b050f5,routed,0.913,0,0.093 (fast),0,0,1040938,placement repair sizes and buffers only; 50234 instances; die 4150549 um2
06_release_1_1_signoff_b,3b050f5,signed off (SIGNOFF PASS) from a clean checkout,0.745,0,0.099 (shift fast),0,0,1040940,make signoff --record; 30 checks passed; own checks passed
07_release_1_1,6c2a30e,released (SIGNOFF PASS with --release) from a clean checkout,0.745,0,0.099 (shift fast),0,0,1040940,make signoff --release; 31 checks passed; 12 faults caught; record matched; own checks passed
08_release_1_2_scheduler,9bacf42,synthesis,0.23 (estimate),0,n/a,n/a,n/a,752461,one walk loader and choice scan; start flags in the path words; 34777 cells (scheduler 12345 unit-named)
08_release_1_2_layout,9bacf42,routed,0.612,0,0.068 (fast),0,0,969878,die 3967276 um2; 44098 instances; placed slack 0.919 ns
08_release_1_2_signoff_trial,5d9026a,sign-off from a clean checkout (FAIL: record only),0.932,0,0.093 (fast),0,0,969884,make signoff without --record; figures of release 1.1 in runs/signoff.csv
08_release_1_2_signoff,2949f4b,signed off (SIGNOFF PASS) from a clean checkout,0.932,0,0.093 (fast),0,0,969884,make signoff --record; 30 checks passed; own checks passed; 39.2 min
09_release_1_2,0df7db1,released (SIGNOFF PASS with --release) from a clean checkout,0.932,0,0.093 (fast),0,0,969884,make signoff --release; 31 checks passed; 12 faults caught; record matched; own checks passed; 25.8 min
10_release_1_3_eco_trial,work before 996efac,ECO layout: every check passed but clocks (bench groups not run),passed (not recorded),0,passed (not recorded),0,0,n/a,change on the routed 1.2 layout; port skew 0.751 ns on four new flops on an early leaf; 356 cells added; 747 nets rerouted
10_release_1_3_signoff,49ba07a,signed off (SIGNOFF PASS) from a clean checkout: base and change,0.348,0,0.093 (fast),0,0,974405,make signoff --record; base 30 and change 31 checks passed; own checks passed on both; 266 cells added; 8 removed; 467 nets rerouted (201 base); 49.5 min
11_release_1_3,f58581e,released (SIGNOFF PASS with --release) from a clean checkout: base and change,0.348,0,0.093 (fast),0,0,974405,make signoff --release; base 31 checks with 12 faults and record 17 of 17; change 32 checks with 1 fault and record 19 of 19; own checks passed on both; 32.3 min
12_release_1_4_working_tree,work before de64ce2,every check passed but record (new layout against the release 1.2 figures),1.112,0,0.090 (fast),0,0,975334,signoff run from the working tree without --record; 30 checks passed; 23 spare groups; utilization 51.84%
12_release_1_4_signoff,de64ce2,signed off (SIGNOFF PASS) from a clean checkout,1.112,0,0.090 (fast),0,0,975334,make signoff --record; 30 checks passed; own checks and footprint passed; 23 spare groups of 21 cells; 51.7 min
12_release_1_4_ci,efbbb16,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; bench, coverage, mutants, placed equivalence, floorplan check, exact INPUT_WAIT bench, early sign-off; 11.3 min
12_release_1_4_release_attempt,efbbb16,release run failed (SIGNOFF FAIL): one fault entry could not be read,1.112,0,0.090 (fast),0,0,975334,make signoff --release; 30 checks passed and record 17 of 17; faults 17 of 18: metal_eco_adds_cell had neither a build nor a patch; own checks and footprint passed; 30.2 min
12_release_1_4,1db113f,released (SIGNOFF PASS with --release) from a clean checkout,1.112,0,0.090 (fast),0,0,975334,make signoff --release; 31 checks passed; 18 faults caught; record 17 of 17; own checks and footprint passed; 29.8 min
12_release_1_4_ci,1db113f,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; 11.0 min
13_release_1_5_trial,0f6cb83,trial metal-only change signed off under the release 1.5 frozen table (frozen and slack only),1.112,0,0.090 (fast),0,0,975334,signoff --only frozen,slack with layout=build/metal_trial; 6 nets rerouted; no cell added, removed, moved or resized
13_release_1_5_signoff_attempt,4fe536d,base signed off; change failed (SIGNOFF FAIL): patched sources and synthesis not built,1.112,0,0.090 (fast),0,0,975334,make signoff --record; fdpch 30 passed; fdpch-rev1 19 passed, design/bench/equiv and others could not run; 53 min
13_release_1_5_ci,4fe536d,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; bench and patched bench, placed equivalence, floorplan check, exact reads on both RTLs, early sign-off; 12 min
13_release_1_5_signoff,05e36f9,signed off (SIGNOFF PASS) base and change from a clean checkout,1.112,0,0.090 (fast),0,0,975334,make signoff --record; fdpch 30 and fdpch-rev1 31 checks passed; 0 cells changed; 26 nets rerouted; 9 masks; own checks of both passed; 59 min
13_release_1_5,44b5c75,released (SIGNOFF PASS with --release) base and change from a clean checkout,1.112,0,0.090 (fast),0,0,975334,make signoff --release; fdpch 31 checks and 18 faults; fdpch-rev1 32 checks and 8 faults; records 17 of 17 each; own checks of both passed; 42 min
13_release_1_5_ci,44b5c75,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; 13 min
14_fdpch480_synthesis,f0aee3c,synthesis,n/a,n/a,n/a,n/a,n/a,836498,fdpch480 first synthesis; 38838 cells; 10122 flops; unit-named 39207 cells (make channel-counts)
14_fdpch480_first_place,85baa97 (working tree),placement,0.847,0,0.069 (fast),n/a,n/a,1029425,fdpch480 sized L 2518.08 x 1678.32; macro clock advance as ideal latency; setup repaired to 0.8 ns; projected 51.3%
14_fdpch480_first_route,85baa97 (working tree),routed,0.953 (flow),0,0.086 (fast),0,0,1083331,fdpch480 first route; sign-off without function checks: setup +1.171 ns hold +0.096 ns; 20 checks passed; 51.9%
14_fdpch480_corner_region,85baa97 (working tree),routed,0.273 (flow),0,n/a,0,0,1112467,despreader registers held at the inner corner: placed +0.391 ns; tree -1.245 ns; 52.7%; dropped
14_fdpch480_corner_region_codegen,85baa97 (working tree),placement,-0.200,-0.616,0.066 (fast),n/a,n/a,n/a,despreader and code generator held at the inner corner: placed -0.200 ns; dropped
14_fdpch_first_route,85baa97 (working tree),routed,0.866 (flow),0,0.076 (fast),0,0,984167,fdpch on the release 1.4 footprint: 52.1% over the 52% limit; 904 clock buffers of buf_8
14_fdpch_no_advance,85baa97 (working tree),routed,0.851 (flow),0,n/a,0,0,989710,placement without the macro clock advance as in release 1.4: 52.3%
14_fdpch_margin_06,85baa97 (working tree),routed,0.745 (flow),0,n/a,0,0,983330,tree setup margin 0.6 ns: 52.1%; dropped
14_fdpch_leaf_buffers,648d48d,routed,0.912 (flow),0,0.082 (fast),0,0,976592,tree leaves on buf_2 and buf_4: 51.88%; clock slew 197.9 ps slow
14_fdpch480_leaf_buffers,648d48d,routed,0.840 (flow),0,0.063 (fast),0,0,1084971,fdpch480 with the same flow: 51.91%; clock slew 171.3 ps slow
14_release_1_6_signoff,9ded710,signed off (SIGNOFF PASS) fdpch and fdpch480 from a clean checkout,1.030 / 1.109,0,0.101 / 0.082 (fast),0,0,976603 / 1084971,make signoff --record; fdpch 30 and fdpch480 30 checks passed; own checks of both passed; 59 min
14_release_1_6_ci,9ded710,CI failed: fdpch placed netlist against the RTL undecided (the equivalence tool ended with exit 2),n/a,n/a,n/a,n/a,n/a,n/a,.ci/run with an empty HOME; fdpch480 passed every step; 18 min; proof now through the synthesized netlist
14_release_1_6_ci,e037038,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels: bench; coverage; mutants; placement; placed netlist proved through the synthesized one; floorplan check; exact reads; early sign-off; 16 min
14_release_1_6,e037038,released (SIGNOFF PASS with --release) fdpch and fdpch480 from a clean checkout,1.030 / 1.109,0,0.101 / 0.082 (fast),0,0,976603 / 1084971,make signoff --release; fdpch 31 checks and 28 faults; fdpch480 31 checks and 29 faults; records 18 of 18 each; own checks of both passed; 44 min
14_fdpch480_corner_guide,e037038 (working tree),placement,0.391,0,n/a,n/a,n/a,n/a,despreader registers in the first corner region as a guide (SUGGESTED): placed as a fence; stopped at the placed-slack goal of 0.8 ns; dropped
15_release_1_7_breakdown,e037038,power breakdown of the released layouts (no new layout),n/a,n/a,n/a,n/a,n/a,976603 / 1084971,make -f power.mk power-breakdown on the release run of release 1.6; sign-off power 37.77 / 41.92 mW re-added from the instance tables; workload run on the RTL with the access and load monitors; 3922 / 3188 um2 under 52%
15_first_storage,bfed5e9 (working tree),routed,n/a,n/a,n/a,n/a,0,993391 / 1106492,storage by phase with registered words and a held chip and enables on every stage: 52.6% / 52.7%; dropped for the slot select
15_slot_select,72dbce5,routed,n/a,n/a,n/a,n/a,0,981804 / 1097010,slot select and pin register gates: 52.0% / 52.3%; power 30.18 / 34.59 mW by --only power
15_unit_gates,42e8a42,placed (fdpch480 stopped),0.766,0,n/a,n/a,0,980571 / n/a,gates of SIR unit combiner despreader registers and request gates: fdpch 52.00%; fdpch480 placed under its goal on the path table's filter
15_small_tree_buffers,42e8a42 (working tree),routed,n/a,n/a,n/a,n/a,0,994171 / 1096035,register trees of buf_2 and buf_4 only: latency 2.1 to 3.0 ns; hold repair doubled; 52.43% / 52.23%; power 26.37 / 28.37 mW; dropped
15_more_gates,bd1749a,routed; sign-off --only power slack electrical clocks,1.022 / 1.136,0,0.095 / 0.090,0,0,973818 / 1081145,gates of code generator scheduler and write data; fdpch480 placement margin 0.9: 51.79% / 51.79%; fdpch480 placed at +0.894 ns; power 24.30 / 27.81 mW
15_spare_tables,3cb99f1,placed (fdpch480 stopped),-1.28,-33.6,n/a,n/a,n/a,977203 / n/a,spare groups from the release 1.6 tables: fdpch 51.90%; fdpch480 placed at -1.28 ns on a combiner net after legalization
15_release_1_7_record,8fd291a,recorded (SIGNOFF PASS with --record) fdpch and fdpch480 from a clean checkout,0.896 / 0.779,0,0.107 / 0.082 (fast),0,0,977209 / 1082707,make signoff SIGNOFF_FLAGS=--record; 30 checks and 16 faults each; own checks of both passed; power 24.67 / 28.37 mW; 51.90% / 51.84%; placed +0.087 / +1.100 ns; 44 min
15_release_1_7,dd72c9e,released (SIGNOFF PASS with --release) fdpch and fdpch480 from a clean checkout,0.896 / 0.779,0,0.107 / 0.082 (fast),0,0,977209 / 1082707,make signoff --release; fdpch 31 checks and 40 faults; fdpch480 31 checks and 41 faults; records 18 of 18 each; own checks of both passed; 34 min
15_release_1_7_ci,dd72c9e,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels: bench; coverage; mutants; placement; both equivalence proofs; floorplan check; exact reads; port digests; early sign-off; 15 min
16_first_layouts,0d3f2e1,routed fdpch and fdpch480,n/a,0,n/a,0,0,1001554 / n/a,first self-test RTL; fdpch on the L scaled by 1.0035 at 52.2%; fdpch480 at 52.4% on its release 1.6 outline and 51.8% at a scale of 1.006
16_fdpch_utilization,4167083,routed fdpch,0.735,0,0.090 (fast),0,0,998236,placement's power recovery without rebuilt gates: 52.13% at the die-area goal's outline; a scale of 1.0059 (over the goal) 52.15%
16_fdpch_recovery,ef23ac0,routed fdpch and fdpch480,0.834 / 1.020,0,0.089 / 0.087 (fast),0,0,993286 / 1107544,tree-stage repairs without rebuilt gates and fdpch's setup margin 0.7 ns: 51.98% / 51.94%; margin 0.6 ns gave 52.003%
16_record_first,ef23ac0,fdpch SIGNOFF PASS with --record; fdpch480 SIGNOFF FAIL (faults),1.013 / 1.093,0,0.109 / 0.107 (fast),0,0,993286 / 1107550,fdpch480's fault spare_last_group_missing named group 23 of the old table of 24 groups; fixed to group 22; every other check and every own check of both passed; power 25.38 / 28.46 mW
16_release_1_8_record,bacf762,recorded (SIGNOFF PASS with --record) fdpch and fdpch480 from a clean checkout,1.013 / 1.093,0,0.109 / 0.107 (fast),0,0,993286 / 1107550,make signoff SIGNOFF_FLAGS=--record; 30 checks and 16 faults each; own checks of both passed (352 of 352 macro faults found); power 25.38 / 28.46 mW; 51.98% / 51.94%; placed +0.423 / +0.926 ns; 53 min
16_release_1_8_ci,a0b9acd,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels: bench; coverage; mutants; placement; both equivalence proofs; floorplan check; exact reads; port digests; early sign-off; 15 min
16_release_1_8_first,a0b9acd,released (SIGNOFF PASS with --release) fdpch and fdpch480 from a clean checkout,1.013 / 1.093,0,0.109 / 0.107 (fast),0,0,993286 / 1107550,make signoff --release; fdpch 31 checks and 42 faults; fdpch480 31 checks and 43 faults; records 18 of 18 each; own checks of both passed; mutants 29 of 30 and 17 of 20 / 28 of 30 and 16 of 20; new survivors 91 and 108; 43 min
16_release_1_8_ci_second,e811bcf,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run after the cell register steps for mutant 108; 15 min
16_release_1_8,e811bcf,released (SIGNOFF PASS with --release) fdpch and fdpch480 from a clean checkout,1.013 / 1.093,0,0.109 / 0.107 (fast),0,0,993286 / 1107550,make signoff --release; fdpch 31 checks and 42 faults; fdpch480 31 checks and 43 faults; records 18 of 18 each; own checks of both passed; mutants 29 of 30 and 17 of 20 / 28 of 30 and 17 of 20; 43 min
17_trial_7_23,88b638d with the SDC of e5c631f and placement goal 0 ns,routed fdpch480 at 7.23 ns (release 1.8 RTL and outline),0.669 (func_fast; func 1.796),0,0.062 (fast),0,0,1111053,trial: signoff --only timing; 52.04% on release 1.8's outline; groups in runs/17_trial
17_advance_1_08,e209c31,routed fdpch480 on the 1.008 outline,0.600 (flow),0,0.067 (flow),0,0,1123850,macro clock advance aimed at 1.08 ns settled near 1.0 ns; 1040 hold cells at the tree stage; 52.2%
17_advance_1_2,96ae77a,routed fdpch480 on the 1.008 outline,0.721 (func_fast; func 1.591),0,0.094 (fast),0,0,1113488,advance 1.2 ns; 366 hold cells; 51.87%; clock check failed one pin at 151.0 ps at typical
17_advance_1_3,e209c31 with advance 1.3 ns,routed fdpch480 on the 1.008 outline,0.660 (flow),0,0.078 (flow),0,0,1134047,715 hold cells; 52.5%
17_slew_aim_0_20,96ae77a with a tree slew aim of 0.20 ns,routed fdpch480,0.654 (flow),0,0.082 (flow),0,0,1128827,typical slew 141.9 ps; 1175 hold cells; 52.3%
17_slew_aim_0_22,96ae77a with a tree slew aim of 0.22 ns,routed fdpch480,0.521 (flow),0,0.056 (flow),0,0,1122671,typical slew 129.4 ps; 814 hold cells; 52.1%
17_release_1_9_ci,649bfab,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels; fdpch netlist digest equal to release 1.8; 17 min
17_release_1_9_record,7877d61,SIGNOFF PASS fdpch and fdpch480 recorded from a clean checkout,1.013 / 0.671 (func_fast; func 1.616),0,0.109 / 0.085 (fast),0,0,993286 / 1113463,make signoff --record; 30 checks each; own checks of both passed; fdpch480 28.92 mW (32.23 mW at 138.24 MHz); 51.86%; 71 min
17_release_1_9,8dbd634,released (SIGNOFF PASS with --release) fdpch and fdpch480 from a clean checkout,1.013 / 0.671 (func_fast; func 1.616),0,0.109 / 0.085 (fast),0,0,993286 / 1113463,make signoff --release; fdpch 31 checks and 43 faults and record 18 of 18; fdpch480 31 checks and 44 faults and record 20 of 20; own checks of both passed; mutants 29 of 30 and 18 of 20 / 28 of 30 and 17 of 20; 58 min
17_release_1_9_ci,8dbd634,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels; fdpch netlist digest equal to release 1.8; 16 min
18_fdpch_mended_first,c078de9 with the first form of the scheduler (start flag copy and stamp register),routed fdpch,0.850,0,0.069 (fast),0,n/a,996920,52.09%; hold cells 1.39% in the next form
18_fdpch_scan_by_clock,fde2414 (scan chains by clock net) before the combiner clear was taken out,routed fdpch,0.842,0,0.078 (fast),0,n/a,995469,52.04%; 124 hold chains on scan inputs against 459
18_fdpch_final,41599a1,routed fdpch,0.822,0,0.095 (fast),0,n/a,992856,51.96%; hold cells 0.63%; flow figures
18_fdpch480_scale_1_008,e86c67f on release 1.9's outline,routed fdpch480,0.077 (func_fast),0,0.081 (fast),0,n/a,1127180,52.26%; psum read through a max-cap buffer
18_fdpch480_scale_1_016_full,e86c67f on an L scaled by about 1.016 with the tree rule on every inner net,routed fdpch480,0.786 (func_fast),0,0.090 (fast),0,n/a,1115232,51.1%; clock slew 267.2 ps slow and 211.9 ps typical over the limits
18_fdpch480_scale_1_016_half,the same with the default tree rule,routed fdpch480,0.544 (func_fast),0,0.084 (fast),0,n/a,1113454,51.1%; one pin at 165.9 ps typical
18_fdpch480_psum_turned_1_008,the same with the partial-sum memory turned on release 1.9's outline,routed fdpch480,0.769 (func_fast),0,0.074 (fast),0,n/a,1120151,52.06%; clock slew 171.8 and 124.7 ps
18_fdpch480_psum_turned_1_011,the same on an L scaled by about 1.011,routed fdpch480,0.700 (func_fast),0,0.082 (fast),0,n/a,1128992,52.00% (over 52%)
18_fdpch480_final,41599a1 (partial sums turned; scale about 1.016),routed fdpch480,0.749 (func_fast),0,0.092 (fast),0,n/a,1115613,51.12%; hold cells 0.29%; clock slew 173.5 and 128.6 ps; flow figures
18_release_1_10_ci,28e2a92,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels
18_release_1_10_record,41599a1,SIGNOFF PASS fdpch and fdpch480 recorded from a clean checkout,1.036 / 0.680 (func_fast; func 1.550),0,0.064 (shift) / 0.113 (fast),0,0,992856 / 1115613,make signoff --record; 30 checks each; own checks of both passed; fdpch480 29.07 mW (32.38 mW at 138.24 MHz); 51.12% and 51.96%; 64 min
18_release_1_10,ae7a60c,released (SIGNOFF PASS with --release) fdpch and fdpch480 from a clean checkout,1.036 / 0.680 (func_fast; func 1.550),0,0.064 (shift) / 0.113 (fast),0,0,992856 / 1115613,make signoff --release; fdpch 31 checks and 44 faults and record 18 of 18; fdpch480 31 checks and 45 faults and record 20 of 20; own checks of both passed; 49 min
18_release_1_10_ci,ae7a60c,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels
19_fdpch_margin,not kept,routed fdpch at tree margins 0.7 to 0.3 ns with an earlier form of 306d5fa's RTL,0.544 to 0.824 (flow),0,n/a,0,n/a,997372 to 1000204,52.1% to 52.2%; the margin buys area down to 0.5 ns only; flow figures
19_fdpch_advance,not kept,routed fdpch with the macro clock advance settled at 1.05 ns with an earlier form of 306d5fa's RTL,0.698 (flow),0,0.098 (fast),0,n/a,1002427,52.3%; hold cells 13200 um2 at the macro inputs; flow figures
19_fdpch_advance_1_2,306d5fa,routed fdpch with the advance aimed at 1.2 ns and no recovery after the global route,0.694 (flow),0,0.094 (fast),0,n/a,994331,52.01%; flow figures
19_fdpch_recover,39f55aa,routed fdpch with power recovered after the global route to 0.5 / 0.8 / 0.6 ns (0.6 ns committed),0.465 (sign-off) / 0.694 / 0.794 (sign-off),0,0.109 (fast),0,0,991840 / 994333 / 992569,51.93% / 52.01% / 51.95%; 0.6 ns kept
19_fdpch480_final,306d5fa,routed fdpch480 on release 1.10's outline and settings,0.584 (func_fast; sign-off),0,0.106 (fast),0,0,1114234,51.08%; signed off; own clock check failed at typical (150.9 ps)
19_fdpch480_wide,4fe6878,routed fdpch480 with the wide rule on clock nets over 1000 um,0.648 (func_fast; sign-off),0,0.102 (shift),0,0,1114348,51.09%; clock slew 220.7 and 149.6 ps
19_release_1_11_record_first,ba347c6,SIGNOFF PASS fdpch and fdpch480 recorded from a clean checkout; fdpch480 own clock check failed,0.794 / 0.584 (func_fast),0,0.109 / 0.106,0,0,992569 / 1114234,make signoff --record; not used
19_release_1_11_record,763ee08,SIGNOFF PASS fdpch and fdpch480 recorded from a clean checkout,0.794 / 0.648 (func_fast; func 1.571),0,0.109 (fast) / 0.102 (shift),0,0,992569 / 1114348,make signoff --record; 30 checks each; own checks of both passed; 25.31 and 28.58 mW; 51.95% and 51.09%; about 66 min
19_release_1_11_ci,e1aa266,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels
19_release_1_11_first,e1aa266,release run from a clean checkout: SIGNOFF PASS fdpch480; fdpch failed the planted fault netlist_changed,0.794 / 0.648 (func_fast; func 1.571),0,0.109 (fast) / 0.102 (shift),0,0,992569 / 1114348,make signoff --release; fdpch480 31 checks and 46 faults and record 20 of 20; own checks of both passed; about 50 min
19_release_1_11,bf8d385,released (SIGNOFF PASS with --release) fdpch on the checkout of e1aa266 brought to bf8d385,0.794,0,0.109 (fast),0,0,992569,signoff run signoff/fdpch.toml --release; 31 checks and 45 faults and record 18 of 18; build of e1aa266 kept; about 29 min
20_waiting_move_first,not kept (scheduler mend without the code generator change),routed,0.507 (global route),0,0.315 (slow),0,0,1002024,fdpch on release 1.11's outline: 52.25% utilization over 52%; worst paths in the SIR unit and partial-sum reads
20_code_store_gone_old_outline,363104a,routed,0.720 (global route),0,0.100 (fast),0,0,942579,fdpch on release 1.11's outline: 50.4% under the window's 50.5%
20_margin_0_8,363104a,routed,0.096 (global route),0,0.100 (fast),0,0,952141,fdpch tree margin 0.8 ns: -0.086 ns after the tree; 50.69%
20_no_recovery,363104a,routed,0.629 (global route),0,0.100 (fast),0,0,943842,fdpch tree margin 0.5 ns without power recovery on release 1.11's outline: 50.43%
20_fdpch480_old_outline,363104a,routed,0.408 (global route),0,0.102 (fast),0,0,1085115,fdpch480 on release 1.11's outline: 50.2% under the window's 50.5%
20_recorded,e2b3852,recorded run from a clean checkout: SIGNOFF FAIL on the planted fault spare_last_group_missing alone at both levels,0.799 / 0.814 (func_fast; func 1.684),0,0.116 (fast) / 0.092 (shift),0,0,947659 / 1072532,make signoff --record; 29 checks passed at each level; every project check passed
20_release_1_12_ci,b0c2bf0,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels; about 28 min
20_release_1_12,b0c2bf0,released (SIGNOFF PASS with --release) from a clean checkout,0.799 / 0.814 (func_fast; func 1.684),0,0.116 (fast) / 0.092 (shift),0,0,947659 / 1072532,make signoff --release; 31 checks and 45 faults and record 18 of 18 (fdpch); 31 checks and 46 faults and record 20 of 20 (fdpch480); own checks of both passed; about 60 min
21_layout_working_tree,2f86917,routed,0.673 / 0.658 (flow's final report; func_fast at fdpch480),0,0.091 / 0.085 (fast),0,0,944270 / 1074511,layouts of both levels in the working tree on release 1.12's outlines: 51.7% and 51.6%
21_recorded,1060d7f,recorded run from a clean checkout: SIGNOFF FAIL at fdpch on the control mutants alone (13 of 20); SIGNOFF PASS at fdpch480,0.896 / 0.635 (func_fast; func 1.505),0,0.097 (fast) / 0.097 (shift),0,0,944270 / 1074510,make signoff --record; 29 checks passed at fdpch and 30 at fdpch480; every project check passed
21_release_1_13_ci,fa26ace,CI passed from a clean checkout with an empty HOME,n/a,n/a,n/a,n/a,n/a,n/a,.ci/run; both levels; run beside the release run
21_release_1_13,fa26ace,released (SIGNOFF PASS with --release) from a clean checkout,0.896 / 0.635 (func_fast; func 1.505),0,0.097 (fast) / 0.097 (shift),0,0,944270 / 1074510,make signoff --release; 31 checks and 45 faults and record 18 of 18 (fdpch); 31 checks and 46 faults and record 20 of 20 (fdpch480); own checks of both passed; main bench 52.1 s and 50.4 s over the 40 s target
