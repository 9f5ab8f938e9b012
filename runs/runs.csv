run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01_bank_first_placement,2026-12-21,global placement,83.3,0.0,15.2,0.0999,not run,2516.7,15036
02_bank_outline_and_channel_grid,2026-12-21,global placement,57.4,0.0,14.1,0.0988,not run,2518.2,14809
top_01_floorplan_and_grid,2026-12-21,global route (development netlist),n/a,n/a,n/a,20,not run,n/a,9223
top_02_first_design_run,2026-12-21,global route after clock tree,-684.2,-696440,-9.2,93282,not run,14532.1,114928
top_03_route_first_placement,2026-12-21,global route of the placement,-911.5,-927087.9,5.2,17447,not run,9888.9,73586
