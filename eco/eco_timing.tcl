# Timing of an ECO layout against its start, on extracted wires

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error ECO 21 "eco timing: $name is not set" }
    return $::env($name)
}

source [setting ECO_LIBRARIES]
read_db [setting ECO_DB]
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report the worst ends and the worst path through the patch
puts [format "eco timing: %s setup %.1f ps, hold %.1f ps at SS" [setting ECO_DB] [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
set patch [get_cells -quiet [setting ECO_PREFIX]_*]
if {[llength $patch]} {
    report_checks -path_delay max -through [get_pins -of_objects $patch -filter "direction == output"] \
        -fields {fanout cap slew} -digits 1
}
