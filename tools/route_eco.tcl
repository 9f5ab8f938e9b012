# Routed timing repair of the top

# Load the routed design with the constraints against the built tree
# The port budgets are read again on the extracted wires: the reference pin that the
# constraints chose after the tree stood 40 ps behind the registers' routed mean in run 09.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
source [file join $::env(DESIGN_DIR) flow_constraints.tcl]
set_propagated_clock [all_clocks]

# Repair hold, slew and load on the extracted wires, then setup where rounds pay
# The HB delay cells, which the platform's list of cells not to use takes in with the weak
# ones, are freed for the hold repair, as in the tree's repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The setup margin covers the gap to sign-off's extraction: on run 18 sign-off read a path
# into u_bank3/wr_install at -2.7 ps that this repair had left at +7.3 ps or more.
# A hold margin just under zero leaves out the repair's own padding of ends that meet hold
# narrowly, against coupling and variation: on run 19 that padding was 4,727 of the top's
# 10,431 hold cells, on ends that met hold by 9.6 ps or more before it. The tree and global
# route stages repair hold with a 5 ps margin.
repair_routed_timing -setup_margin 15 -hold_margin -0.1 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
report_tns

# Replace the routed database
write_db $::env(RESULTS_DIR)/5_route.odb
puts "route repair: wrote $::env(RESULTS_DIR)/5_route.odb"
