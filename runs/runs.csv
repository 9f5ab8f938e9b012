run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01_bank_first_placement,2026-12-21,global placement,83.3,0.0,15.2,0.0999,not run,2516.7,15036
02_bank_outline_and_channel_grid,2026-12-21,global placement,57.4,0.0,14.1,0.0988,not run,2518.2,14809
top_01_floorplan_and_grid,2026-12-21,global route (development netlist),n/a,n/a,n/a,20,not run,n/a,9223
top_02_first_design_run,2026-12-21,global route after clock tree,-684.2,-696440,-9.2,93282,not run,14532.1,114928
top_03_route_first_placement,2026-12-21,global route of the placement,-911.5,-927087.9,5.2,17447,not run,9888.9,73586
04_bank_clock_tree_and_memory_clocks,2026-12-21,clock tree and repair (placement wires),30.0,0.0,10.0,not run,not run,n/a,16508
05_bank_route_and_pair_gaps,2026-12-21,routed and extracted (flow report),39.1,0.0,8.6,0,0,2697.6,17405
06_bank_first_signoff,2026-12-21,sign-off (RTL during revision),43.1,0.0,7.9,0,0,2697.6,17405
07_bank_checks_on_bad_inputs,2026-12-21,scan shift and target checks on bad inputs,n/a,n/a,n/a,n/a,n/a,n/a,n/a
08_bank_revised_rtl_signoff,2026-12-21,sign-off (revised RTL),39.3,0.0,6.5,0,0,3142.9,19072
09_bank_signoff_target,2026-12-21,sign-off target from synthesis (revised RTL),39.3,0.0,6.5,0,0,3142.9,19072
top_05_clock_tree,2026-12-21,clock tree and repair (placement wires),-40.8,-1972.6,2.5,not run,not run,n/a,n/a
top_06_first_route,2026-12-21,detailed route (10 passes; not extractable),-237.2,-126485.0,-53.6,18852 after the tree,92688,n/a,n/a
top_07_spine_congestion,2026-12-21,routed and extracted (flow report),-128.5,-42144.0,-29.7,602 at placement / 4662 after the tree,11,n/a,n/a
top_08_first_signoff,2026-12-21,sign-off run (stopped during drc),-170.6,-44920.0,1.6,602 at placement / 4662 after the tree,11 (router),n/a,98332
top_08_whole_signoff,2026-12-21,whole sign-off run of run 08 (every group printed),-170.6,-44920.0,1.6,602 at placement / 4662 after the tree,10 (drc M6.AUX.3),n/a,98332
top_09_repair_volume,2026-12-21,routed (flow report; sign-off slack),-103.1,-9650.0,2.7,3742 after the tree,11 (router),n/a,57752
top_10_clock_gates,2026-12-21,global route (stopped; attempt taken back),-185.1,n/a,n/a,3194 after the tree,not run,n/a,n/a
top_11_scan_and_grid,2026-12-21,routed (sign-off slack),-115.5,-508.4,-0.02,545 after the tree,11 (router),n/a,55111
top_12_l2_queue,2026-12-21,routed (flow report),-149.3,-15756.1,3.2,120 after the tree,11 (router),n/a,n/a
top_13_grid_trim,2026-12-21,routed (sign-off slack),-191.4,-21530.0,10.2,103 after the tree,0 (router),n/a,n/a
top_14_release_candidate,2026-12-21,routed with threshold recovery (sign-off slack),-24.8,-216.8,-8.8,8121 after the tree,0 (router),n/a,60596
top_15_fill_register,2026-12-21,routed on branch fill-register (sign-off slack),-15.5,-176.7,4.1,2508 after the tree,0 (router),n/a,n/a
top_16_partition_drop,2026-12-22,routed (flow report; sign-off ir and drc only),-20.6,-244.5,3.4,11460 after the tree,0 (router; sign-off drc clean),78967,63986
top_17_field_congestion,2026-12-22,detailed route failed (2618 violations),n/a,n/a,n/a,24905 after the tree,2618 (router),78715,n/a
top_18_field_wide,2026-12-22,routed (sign-off setup; flow hold),-2.7,-2.7,18.2,5254 after the tree,0 (router),79366,67710
top_19_route_margin,2026-12-22,routed (sign-off slack),4.8,0.0,10.7,5254 after the tree,0 (router),79368,67734
clean_signoff_c675bff,2026-12-22,make signoff from a clean checkout: both levels SIGNOFF PASS (top is run 19 rebuilt),4.8,0.0,10.7,5254 after the tree,0 (router); sign-off drc 3 of 3,79368,67734
release_1_1_b8ce73f,2026-12-22,make signoff and signoff run --release from a clean checkout: both levels SIGNOFF PASS in each (top is run 19 rebuilt),4.8,0.0,10.7,5254 after the tree,0 (router); sign-off drc 3 of 3,79368,67734
top_21_hold_and_clock,2026-12-22,routed (sign-off slack from an --only run with --record),6.9,0.0,3.8,8558 after the tree,0 (router),78930,61109
release_1_2_ae85e1a,2026-12-23,make signoff from a clean checkout: both levels SIGNOFF PASS (top is run 21 rebuilt); release runs PASS at both levels (the top's run again after a session end),6.9,0.0,3.8,8558 after the tree,0 (router); sign-off drc 3 of 3,78930,61109
top_22_trial9_swelling,2026-12-23,routed (flow report; no sign-off run),18.0,0.0,7.3,2105 after the tree,0 (router),79288,66338
top_22_trial11_bank_tree_run21_place,2026-12-23,routed (flow report; no sign-off run),41.0,0.0,3.7,8444 after the tree,0 (router),78939,61334
top_22_trial13_bank_tree,2026-12-23,routed (flow report; no sign-off run),40.3,0.0,1.7,16753 after the tree,0 (router),79051,63480
top_22_trial14_clock_m6_m7,2026-12-23,routed (flow report; no sign-off run),26.9,0.0,6.0,19533 after the tree,0 (router),79115,63512
top_22_trial15_bank_tree_swelling,2026-12-23,routed (flow report; no sign-off run),22.0,0.0,-0.9,2656 after the tree,0 (router),79041,65011
top_22_trial16_hb_at_global_route,2026-12-23,routed (flow report; no sign-off run),27.0,0.0,6.5,8558 after the tree,0 (router),78870,63723
top_22_trial8_no_m2_rails,2026-12-23,global route after the tree (stopped there),n/a,n/a,n/a,9532 after the tree,not run,n/a,n/a
top_23_A_plan_100um,2026-12-23,global route after the tree (stopped there),-72.9,n/a,-5.6,4370 after the tree,not run,n/a,75677 at global route
top_23_B_fill_data,2026-12-23,global route after the tree (stopped there),-53.4,n/a,4.8,12163 after the tree,not run,n/a,67014 at global route
top_23_C_plan_40um,2026-12-23,global route after the tree (stopped there),-78.2,n/a,7.8,4350 after the tree,not run,n/a,71215 at global route
top_23_D_placement_off,2026-12-23,routed (flow report; no sign-off run),18.0,0.0,5.9,2350 after the tree,0 (router),79023,63549
top_23_D2_density_046,2026-12-23,global route after the tree (stopped there),-98.1,n/a,11.6,2603 after the tree,not run,n/a,69018 at global route
top_23_E_requests,2026-12-23,global route after the tree (stopped there),-112.4,n/a,4.9,2999 after the tree,not run,n/a,67917 at global route
top_23_F_40um,2026-12-23,detailed route stopped (216706 violations after two rounds),n/a,n/a,n/a,1756 after the tree,216706 (router),n/a,n/a
top_23_G_fill_and_l2,2026-12-23,global route after the tree (detailed route stopped),-54.3,n/a,5.5,1734 after the tree,not run,n/a,64262 at global route
top_23_G2_density_046,2026-12-23,global route after the tree (stopped there),-48.5,n/a,8.9,700 after the tree,not run,n/a,64400 at global route
top_23_H_fill_40um,2026-12-23,global route after the tree (stopped there),-76.3,n/a,1.8,1454 after the tree,not run,n/a,63327 at global route
top_23_I_fill_and_l2_100um,2026-12-23,global route after the tree (stopped there),-57.5,n/a,9.1,3484 after the tree,not run,n/a,64800 at global route
top_23_J_pin_pieces,2026-12-23,detailed route stopped (174224 violations after two rounds),-56.0,n/a,9.6,2202 after the tree,174224 (router),n/a,63622 at global route
top_23_J2_pin_pieces,2026-12-23,global route after the tree (stopped there),-66.7,n/a,4.6,2089 after the tree,not run,n/a,67862 at global route
top_23_K_clock_spacing,2026-12-23,routed (flow report; no sign-off run),15.9,0.0,3.0,1620 after the tree,0 (router),78843,61111
top_23_K2_density_046,2026-12-23,global route after the tree (stopped there),-71.3,n/a,5.4,1853 after the tree,not run,n/a,68213 at global route
top_23_Kc_routed_tree_repair,2026-12-23,routed (flow report; no sign-off run),4.6,0.0,9.5,1620 after the tree,0 (router),n/a,61212
top_23_L_pin_pieces_clock,2026-12-23,global route after the tree (stopped there),-55.4,n/a,9.5,1715 after the tree,not run,n/a,63865 at global route
top_23_M_hold_margin_0,2026-12-23,routed (flow report; no sign-off run),15.6,0.0,8.7,1620 after the tree,0 (router),78956,62386
top_23_K_signoff,2026-12-23,sign-off run on build K without GDS (SIGNOFF FAIL: drc and lvs could not run; record),1.0,0.0,6.4,1620 after the tree,not run (no GDS),n/a,61111
eco_26_bank_layout_eco,2026-12-23,partition layout ECO of E1 on M2 to M5 (sign-off --only run: equiv and rtl FAIL with 793 registers; 2311 nets rerouted),23.9,0.0,10.0,n/a,0 (router),3128.6,14490 at synthesis
eco_26_bank_r13,2026-12-23,release 1.3 partition: new run of the flow on the patched RTL (whole sign-off run: SIGNOFF PASS; record),42.2,0.0,4.3,n/a,0 (router); sign-off drc 3 of 3,3136.5,14499 at synthesis
eco_26_top_r13,2026-12-23,release 1.3 top: new run on the patched RTL with the hold ECO (whole sign-off run: SIGNOFF PASS; record),6.7,0.0,4.4,9138 after the tree,0 (router); sign-off drc 3 of 3,9102.4,64044
eco_27_bank_layout_eco_b,2026-12-24,partition layout ECO of E1 by the changed registers' cones; every signal net routed again (sign-off --only equiv and slack: equiv PASS; setup FAIL at 29 endpoints),-11.2,-125.7,8.4,n/a,0 (router),..,..
eco_27_bank_layout_eco_d,2026-12-24,as b with a repair margin of 150 ps and one repair on the routed wires (sign-off --only slack: 1 endpoint from rst_n),-9.8,-9.8,8.5,n/a,0 (router),..,..
eco_27_bank_layout_eco_g,2026-12-24,as d on the table that takes an input port's own net last (sign-off --only slack: 1 endpoint from rst_n),-0.3,-0.3,10.1,n/a,0 (router),..,..
eco_27_bank_layout_eco_j,2026-12-24,as g with touched nets split past a fanout of 12 (sign-off --only slack),-12.2,-156.2,9.8,n/a,0 (router),..,..
eco_27_bank_layout_eco,2026-12-24,as g with touched nets split past a fanout of 20 (trial k; make eco-bank-final; whole sign-off run with --record: goals open on setup),24.0,0.0,10.1,n/a,0 (router); sign-off drc 3 of 3,3227.2,19865 placed
eco_27_top_on_layout_eco,2026-12-24,release 1.3's top laid out anew on the layout ECO's views (scratch; detailed route stopped: 348 violations after 23 rounds),..,..,..,..,348 (router),..,..
