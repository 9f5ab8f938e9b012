# Slow-corner timing of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set libraries [lsort -unique [lmap lib [get_libs *] {file tail [get_property $lib filename]}]]

# Summarize, then list the worst paths of each group
set out [open $report w]
puts $out "Stage $::env(TIMING_STAGE), wires estimated from placement"
puts $out "Libraries: [join $libraries {, }]"
close $out
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts [exec head -6 $report]
