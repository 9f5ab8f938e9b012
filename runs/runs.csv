run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01_bank_first_placement,2026-12-21,global placement,83.3,0.0,15.2,0.0999,not run,2516.7,15036
02_bank_outline_and_channel_grid,2026-12-21,global placement,57.4,0.0,14.1,0.0988,not run,2518.2,14809
