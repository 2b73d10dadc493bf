run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
placement_first_rtl,detailed placement,0.563,0.000,-0.659,0.099 placement density; 32 gcells in a trial global route,not routed,1318465
backend_first_route,routed with fill cells and GDS,0.156,0.000,0.106,0 over the tracks; 705 tracks over the adjusted capacity,0 router markers; 24 density markers,1446705
flow_fixes,routed with fill cells and GDS,0.087,0.000,0.107,0 over the tracks; 486 tracks over the adjusted capacity,0 router markers; DRC not run,1443506
signoff_first_full,sign-off on the filled GDS,0.087,0.000,0.107,0 over the tracks,0 router markers; 21 density markers,1443506
signoff_second_full,sign-off on the filled GDS (SIGNOFF PASS),0.087,0.000,0.107,0 over the tracks,0 router markers; 0 DRC markers,1443506
corner_repair,routed with fill cells and GDS; sign-off slack only,0.239,0.000,0.131,0 over the tracks,0 router markers; DRC not run,not counted
tree_no_buf1_slew_aim,"routed, trial from the spare-cell stage",-0.340,-78.098,0.127,0 over the tracks; 837 over the adjusted capacity,0 router markers; DRC not run,not counted
tree_no_buf1,"routed, trial from the spare-cell stage",-0.311,-61.479,0.118,0 over the tracks; 485 over the adjusted capacity,0 router markers; DRC not run,not counted
tree_weak_cells,"routed, trial from the spare-cell stage",0.222,0.000,0.116,0 over the tracks; 429 over the adjusted capacity,0 router markers; DRC not run,1462573
hold_margin_005,"routed, trial from the routed database",0.218,0.000,0.096,0 over the tracks; 429 over the adjusted capacity,0 router markers; DRC not run,1438792
clean_rebuild,sign-off on the filled GDS from a fresh clone (SIGNOFF PASS),0.219,0.000,0.096,0 over the tracks; 429 over the adjusted capacity,0 router markers; 0 DRC markers,1438792
release,release run on the clean rebuild (SIGNOFF PASS with release bars),0.219,0.000,0.096,0 over the tracks; 429 over the adjusted capacity,0 router markers; 0 DRC markers,1438792
drc_extra_rules,the kit's extra DRC rules on the released GDS,not timed,not timed,not timed,not routed again,0 DRC markers of 862 rules,1438792
eco1_top_metal4,"release 1.1 trial: change routed on the full database, router top layer Metal4",not timed,not timed,not timed,not routed globally again,0 router markers; 20525 other nets rerouted,1438792
eco1_decode_taps,"release 1.1 trial: select gates beside ack_rdata[6], change routed alone",-2.349,-19.170,0.096,0 over the tracks,0 router markers; DRC not run,1438792
eco1_slew,"release 1.1 trial: bit and select carried north on one driver each (sign-off FAIL on electrical; slack from the flow)",0.211,0.000,0.096,0 over the tracks,0 DRC markers; 1 slew over 1.0 ns,1438792
eco1_signoff,release 1.1 sign-off on the filled GDS of the working tree (SIGNOFF PASS),0.204,0.000,0.096,0 over the tracks,0 DRC markers,1438792
r2_tree_first,"release 2.0 step 1: designed trunk, gates on the spines, 0.25 ns SRAM lead (sign-off power 245.8 mW; electrical failed on spine fanout)",0.267,0.000,0.103,0 over the tracks,DRC not run,not counted
r2_capture_gating,"release 2.0 step 2: feeders, 0.75 ns lead, capture registers gated (238.6 mW)",not judged,not judged,not judged,0 over the tracks,DRC not run,not counted
r2_enable_banks,"release 2.0 step 3: enable banks gated, inverter leaves (236.7 mW; clock check 2 failed)",0.251,0.000,0.102,0 over the tracks,DRC not run,not counted
r2_power_recovery,"release 2.0 step 4: spare slack given back for power (235.3 mW)",0.196,0.000,0.098,0 over the tracks,DRC not run,not counted
r2_balance,"release 2.0 step 5: no lag, 0.04 ns balance (233.5 mW; one pair at -0.3504 ns)",0.259,0.000,0.097,0 over the tracks,DRC not run,not counted
r2_balance_final,"release 2.0 trial of the released scripts: first-level balance of large gates, last pass, answer registers early (clock check passed)",0.235,0.000,0.098,0 over the tracks,DRC not run,not counted
release_2_0,"release 2.0 sign-off on the filled GDS of a fresh clone (SIGNOFF OPEN, power in the pending list)",0.235,0.000,0.098,0 over the tracks,0 DRC markers,1409018
r21_delays_in_place,"release 2.1 step 1: lane delays held in place, reads one cycle later (229.79 mW)",0.258,0.000,0.104,0 edges short of tracks,DRC not run,not counted
r21_more_gates,"release 2.1 step 2: write-bank, adder and template-word gates (227.92 mW)",0.045,0.000,0.077,0 edges short of tracks,DRC not run,not counted
r21_test_mode_untimed,"release 2.1 step 3: test_mode not timed in the flow (228.39 mW; fill timing -0.022 ns)",0.044,0.000,0.094,0 edges short of tracks,DRC not run,not counted
r21_adders_ungated,"release 2.1 step 4: the adders back on the datapath clock (228.57 mW)",0.251,0.000,0.064,0 edges short of tracks,DRC not run,not counted
release_2_1,"release 2.1 sign-off on the filled GDS of a fresh clone (SIGNOFF PASS, release run PASS; own clock check 4 items over)",0.257,0.000,0.093,0 edges short of tracks,0 DRC markers,1420960
r22_split_regions,"release 2.2 trial 2: gates split by tap region, channel taps (clock check 3 items failed)",0.216,0.000,0.101,0 edges short of tracks,DRC not run,not counted
r22_capture_on_feeders,"release 2.2 trial 6: capture gates on feeders, balance on the global routes (routed; spines over the fanout limit)",0.246,0.000,0.080,0 edges short of tracks,DRC not run,not counted
r22_taps_centred,"release 2.2 trial 8: taps at their registers' centre, two spines a gap (routed; 27 pairs over 0.35 ns)",0.259,0.000,0.098,0 edges short of tracks,DRC not run,not counted
r22_routed_balance,"release 2.2 trial 8 with the balance on the extracted wires (clock check passed; two repair rounds)",0.217,0.000,0.091,0 edges short of tracks,DRC not run,not counted
release_2_2,"release 2.2 sign-off on the filled GDS of a fresh clone (SIGNOFF FAIL: power 231.23 mW; every own check passed)",0.253,0.000,0.091,0 edges short of tracks,0 DRC markers,1450700
drc_extra_rules_2_2,"the kit's extra DRC rules on release 2.2's GDS, last step of make signoff",not timed,not timed,not timed,not routed again,0 DRC markers,1450700
drc_extra_rules_2_0,"the kit's extra DRC rules on release 2.0's GDS of its power rebuild, beside other runs",not timed,not timed,not timed,not routed again,0 DRC markers,not counted
r22_power_a,"release 2.2 power trial A: tree builder without sg13g2_inv_16 (229.31 mW; clock check failed)",0.256,0.000,0.081,not read,DRC not run,not counted
r22_power_e,"release 2.2 power trial E: tree builder with inverters alone (227.94 mW; clock check failed on channel P's east tap)",0.250,0.000,0.101,not read,DRC not run,not counted
r22_power_g,"release 2.2 power trial G: E with far delay cells of the routed balance taken out (227.95 mW; 6 setup pairs of the clock check beyond 0.35 ns)",0.245,0.000,0.103,not read,DRC not run,not counted
release_2_2_second,"release 2.2 second clean rebuild (inverter trees), recording run SIGNOFF PASS at 227.95 mW; clock check 6 setup pairs beyond 0.35 ns",0.245,0.000,0.103,0 router violations,0 DRC markers,1419487
drc_extra_rules_2_2_second,"the kit's extra DRC rules on release 2.2's second rebuild, last step of make signoff, beside the release and recording runs",not timed,not timed,not timed,not routed again,0 DRC markers,1419487
release_2_2_second_release,"release 2.2 release run on the second clean rebuild (SIGNOFF PASS, 30 passed, release bars)",0.245,0.000,0.103,0 router violations,0 DRC markers,1419487
r23_clock_a,"release 2.3 clock trial A: small far register groups over 300 um get gate copies (230.77 mW, over the goal; clock check passed)",not taken,not taken,not taken,not read,DRC not run,not counted
r23_clock_c,"release 2.3 clock trial C: far groups over 600 um get gate copies (227.58 mW; clock check 3 setup and 2 hold pairs beyond 0.35 ns at the answer gate)",0.252,0.000,0.093,not read,DRC not run,not counted
r23_clock_d,"release 2.3 clock trial D: C with the answer gate aimed at the latest (229.80 mW; clock check passed)",0.180,0.000,0.104,not read,DRC not run,not counted
release_2_3_first,"release 2.3 first build of commit 6bc0db6 by make signoff: SIGNOFF FAIL on antenna (net32515 202.33 against 200); clock and hand-off checks passed; fill check failed on its own report",0.180,0.000,0.104,0 router violations,0 DRC markers,1440053
r23_antenna_e,"release 2.3 antenna trial E from the first build's routed repair: one diode by the antenna stage; sign-off antenna check passed",not taken,not taken,not taken,not read,DRC not run,not counted
release_2_3_second,"release 2.3 build of commit 45face2 (BIST_EN held past a core reset) by the steps of make signoff: SIGNOFF PASS, release run SIGNOFF PASS; fill check failed setup at -0.016 ns (acc0.bist_fail)",0.253,0.000,0.098,0 router violations,0 DRC markers,1434062
release_2_3_third,"release 2.3 build of commit 5e077a7 (MBIST compare registers repaired with 0.35 ns uncertainty) by the steps of make signoff: SIGNOFF PASS; every own and hand-off check passed; fill +0.131 / +0.091 ns",0.253,0.000,0.098,0 router violations,0 DRC markers,1434223
release_2_3_closing,"release 2.3 build of commit ccb8d97 (result latency check; same netlists and layout as 5e077a7): SIGNOFF PASS, release run SIGNOFF PASS; every own and hand-off check passed",0.253,0.000,0.098,0 router violations,0 DRC markers,1434223
