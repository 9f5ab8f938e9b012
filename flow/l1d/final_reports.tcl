# Top final reports

# Annotate each corner with the extracted parasitics
# A plain read_spef leaves the fast corner with estimated wires.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints again, so that the port budgets follow the routed tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] flow_constraints.tcl]
set_propagated_clock [all_clocks]

# Report setup and hold at each corner
set timing $::env(REPORTS_DIR)/6_timing.rpt
set file [open $timing w]
puts $file [format "%-8s %12s %12s %12s %12s" corner "setup ps" "setup TNS" "hold ps" "hold TNS"]
foreach corner $::env(CORNERS) {
    puts $file [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $file
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 >> $timing
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $timing
}
puts [exec head -3 $timing]

# Record the clock tree on the routed wires
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/6_clock.rpt
source $::env(CLOCK_REPORT_TCL)
