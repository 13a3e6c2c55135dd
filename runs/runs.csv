run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01_first_synthesis,960819d,synthesis,-2.459,-619.429,,,,749607,45024
r02_first_placement,960819d,detailed placement,,,,,,,
r03_placement,fde6160,detailed placement,0.000,0.000,-0.656,1816,,928532,53935
r04_ram_channel,fde6160,detailed placement,0.000,0.000,-0.659,1446,,929321,53918
r05_kit_sram_views,352cb5f,detailed placement,0.000,0.000,-0.641,1754,,925486,53491
r06_ram_gap,352cb5f,detailed placement,0.000,0.000,-0.638,1952,,926639,53397
r07_first_route,b4954f7,sign-off,0.000,0.000,0.098,1206,58942,865679,50892
r08_one_lane,c3ef1e2,synthesis,,,,,,,39115
r09_signoff_at_freeze,d2b3139,sign-off,0.000,0.000,0.097,,9,860706,50616
r10_bank_distance,e18f5d0,routing,0.000,0.000,0.064,720,,865801,50884
r11_closure_layout,ab67ee2,sign-off without drc lvs routing,0.000,0.000,0.087,772,,860842,50854
r12_pad_straps,324665a,sign-off ir grid placement structure routing lvs,,,,,,,
r13_host_group,fef81c5,sign-off slack electrical clocks,0.000,0.000,0.116,,,,
r14_clock_limit,0cb5a05,sign-off slack electrical clocks sdc constrained exceptions,0.000,0.000,0.096,,,,
r15_fill_drc,9cdafe2,sign-off drc on r09 database,,,,,0,,
r16_closing_run,779b66d,sign-off,0.000,0.000,0.087,,7,860842,50854
r17_release,b2083d7,sign-off,0.000,0.000,0.087,,0,860842,50854
r18_eco_first,085e7c5,eco partial sign-off,0.000,0.000,0.087,,,861270,50871
r19_eco_release,b896d92,sign-off eco,0.000,0.000,0.087,,0,861267,50871
r20_release10_again,b896d92,sign-off,0.000,0.000,0.087,,0,860842,50854
r21_release11_bars,902ae27,sign-off eco release bars,0.000,0.000,0.087,,0,861267,50871
r22_grade_placement,a2bb284,global route,0.000,0.000,0.098,992,,,
r23_grade_first_route,a2bb284,sign-off slack electrical clocks sdc drc-partial lvs,0.000,0.000,0.049,,,860878,50668
r24_grade_release,4e64954,sign-off grade,0.000,0.000,0.049,,0,860878,50668
r25_grade_release_bars,4e64954,sign-off grade release bars,0.000,0.000,0.049,,0,860878,50668
r26_release11_after_grade,05f8fa5,sign-off eco,0.000,0.000,0.087,,0,861267,50871
r27_release10_draw,807d5ad,sign-off mutants of the 1.0 draw,,,,,,,
r28_release_draws,807d5ad,sign-off mutants and bench 1.1 2.0 with survivors tried,,,,,,,
r29_fill_timing,ceb3175,fill timing 1.0 1.1 2.0 on rebuilt layouts,0.000,0.000,-0.001,,,,
r30_release10_bars,807d5ad,sign-off release bars 1.0,0.000,0.000,0.087,,0,860842,50854
r31_survivor_harness,3fea0de,survivor comparison 1.1 2.0 (168 runs),,,,,,,
r32_eco110_first,0ddefa7,2.1 ECO stage first layouts and selection with fill,0.000,0.000,0.103,,,861023,50678
r33_eco110_drc,2274597,sign-off 2.1 failed DRC AFil.g,0.000,0.000,0.103,,1,861024,50678
r34_eco110_release,9c1e8e0,sign-off 2.1,0.000,0.000,0.103,,0,861024,50678
r35_survivors_10,04ad79b,survivor comparison 1.0 (84 runs),,,,,,,
r36_lp_trials,7a6c657,1.2 layout trials and whole sign-off probe of g2 (29.414 mW),0.000,0.000,0.088,,0,867390,51464
r37_lp_release,7a6c657,sign-off 1.2 (29.414 mW) with the guard of 1.0 to 2.1,0.000,0.000,0.088,,0,867387,51464
r38_survivors_12,7a6c657,survivor comparison 1.2 draw (72 runs),,,,,,,
r39_survivor_20,0377b18,survivor 20 of the 1.2 draw traced; mutants 1.2 26 of 30 by the chip bench,,,,,,,
r40_spare_trials,63ee2f8,1.3 base whole sign-off probe (29.415 mW) and ECO partial sign-off probes,0.000,0.000,0.089,,0,876807,52011
r41_spare_release,63ee2f8,sign-off of the 1.3 base and of 1.3 (29.418 mW) with the guard of 1.0 to 1.2,0.000,0.000,0.089,,0,876807,52011
r42_bench_release,24e479d,late-trigger bench on both 1.3 layouts; 1.2 and 1.3 pass the release bars,0.000,0.000,0.089,,0,876807,52011
r43_rebuild_spare_trial,0e878ec,rebuild after r41 traced to a bench file; spare trial rewire: 13 of 42 groups fail on the 1.3 base and none on trial layouts with the 1.4 plan,,,,,,,
r44_test_layout,4151e4d,1.4 to GDS with partial sign-off (sdc slack electrical clocks equiv rtl); floorplan 52.232% misses 52%,0.000,0.000,0.089,479,0,898881,53953
r46_release_test,e257a6c,clean-clone 1.4 from RTL: SIGNOFF PASS in func shift capture; own checks utilization clock-slew and gate-timing fail,0.000,0.000,0.089,,0,898881,53953
r47_test_working,0e05bdb,1.4 final bench in sign-off function checks; memory test power 151.9 mW and drop 0.91%; patterns 97.68% test coverage,,,,,,,
r48_guard_test,6c195fb,earlier layouts rebuilt where inputs changed: 11 DEFs of 1.0 to 1.3 equal to runs r17 r19 r29 r34 r37 r41,,,,,,,
r49_test_mended,ea99830,1.4 mended RTL to GDS in the working build: SIGNOFF PASS in func shift capture; own checks utilization and gate-timing fail,0.000,0.000,0.077,,0,900111,53791
r50_shift_bound_guard,2ad9a33,rst_n bound in the shared shift constraints changed the 1.1 and 2.1 ECOs; with 1.4 constraints apart 11 DEFs of 1.0 to 1.3 equal their runs,,,,,,,
r51_release_test,7c40078,clean-clone make release-test as one target: same netlist and DEF as r49; SIGNOFF PASS with the record check; own checks utilization and gate-timing fail,0.000,0.000,0.077,,0,900111,53791
