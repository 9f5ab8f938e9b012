# Global route of the first placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] bus_plan_release.tcl]

# Route the placement as it stands, clock nets included, before the clock tree and hold
# repair; the route is kept with its overflow so that the map shows where it lies.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose

# Time the placement on the routed wires at the slow corner
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/timing_grt_ss.rpt
set out [open $report w]
puts $out "Stage 3_grt, wires estimated from the global route, clocks ideal"
close $out
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report

source [file join [file dirname [info script]] congestion.tcl]

write_guides $::env(RESULTS_DIR)/3_grt.guide
write_db $::env(RESULTS_DIR)/3_grt.odb
