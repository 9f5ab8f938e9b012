# Bank partition placement reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Free the scan_en tree for repair and join new cells to the grid
unset_dont_touch [get_cells scan_en_tree_*]
global_connect

# Buffer long and high-fanout nets, as the next step of the flow would
# Without this the slack is set by unbuffered nets that placement leaves alone.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Report timing at SS
# The SDC holds the 5% derates and the uncertainty; clocks are ideal before the tree.
set timing $reports/place_timing.rpt
set file [open $timing w]
puts $file "Setup and hold at SS (WC libraries), after global placement and repair_design,"
puts $file "placement parasitics, ideal clocks, derates and uncertainty from the SDC."
close $file
report_worst_slack -max -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing
check_setup -verbose -unconstrained_endpoints >> $timing
puts "reports: [format %.1f [worst_slack -max]] ps worst setup slack"

# Count cells, Vt flavors and utilization
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match SDFH* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^BUF} $name]} { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { dict incr counts $flavor }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set file [open $reports/place_cells.rpt w]
foreach key {cells flops clock_gates buffers taps macros} {
    puts $file [format "%-20s %8d" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
foreach flavor {R L SL} name {RVT LVT SLVT} {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    puts $file [format "%-20s %8d (%.1f%% of cells)" $name $count [expr {100.0 * $count / [dict get $counts cells]}]]
}
puts $file [format "%-20s %8.1f um2" "cell and tap area" $cell_area]
puts $file [format "%-20s %8.1f um2" "macro area" $macro_area]
puts $file [format "%-20s %8.1f um2" "core area" $core_area]
puts $file [format "%-20s %8.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $file

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
