# Top clock tree completion

# Drive the root mux from the port's own buffer
source [file join [file dirname [info script]] clock_root.tcl]

# Stitch the top's chains again by clock leaf
# Chains stitched on the placement hop between leaves at 9,419 of 10,435 links, and hold repair
# then spent 2,840 buffers on them (runs/top_scan_restitch.rst).
source [file join [file dirname [info script]] scan_restitch.tcl]

# Keep the held buses' drops off the clock's wires
# The clock's leaves at the field's ends run where the wire plan's trunks come down on M7, and
# without room of their own they arrived up to 40 ps late there (runs/top_23_wire_plan.rst).
if {[info exists ::env(CLOCK_NDR_SPACING)] && $::env(CLOCK_NDR_SPACING) ne ""} {
  create_ndr -name clock_spacing -spacing [list M4:M7 $::env(CLOCK_NDR_SPACING)]
  assign_ndr -ndr clock_spacing -all_clocks
  puts "clock: wires on M4 to M7 spaced $::env(CLOCK_NDR_SPACING)"
}

# Record the tree as built
estimate_parasitics -placement
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock_tree.rpt
source $::env(CLOCK_REPORT_TCL)

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_SDC_FILE)
source [file join [file dirname [info script]] flow_constraints.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Record the tree against the constraints, before repair
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.rpt
source $::env(CLOCK_REPORT_TCL)

# Record the failing ends by unit before repair
source [file join [file dirname [info script]] timing_groups.tcl]
write_timing_groups max $::env(REPORTS_DIR)/4_setup_groups.rpt
write_timing_groups min $::env(REPORTS_DIR)/4_hold_groups.rpt

# Pad the inputs for hold ahead of the repair
# The HB delay cells, which the platform's list of cells not to use takes in with the weak
# ones, are freed for it and for the repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file join [file dirname [info script]] port_hold.tcl]
estimate_parasitics -placement

# Repair setup and hold against both corners, then legalize
# The hold buffer cap is raised from the 20% default, and the repair leaves the tree as
# built (-skip_last_gasp), so that the port registers stay near the mean.
repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -max_buffer_percent 40 -skip_last_gasp -verbose
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
