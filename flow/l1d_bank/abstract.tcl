# Bank partition early abstract

source [file join [file dirname [info script]] .. common libraries.tcl]
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# Read the functional constraints without the port drivers
# The drivers would enter every arc of the timing view, so the caller sets L1D_SKIP_DRIVERS.
if {![info exists ::env(L1D_SKIP_DRIVERS)] || !$::env(L1D_SKIP_DRIVERS)} {
    utl::error FLW 841 "abstract: the port drivers must be left out of the timing view"
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Legalize and build an estimated clock tree, in this session only
# The placed database has no tree yet. Without one the clock pin would carry the load of
# every register on one unbuffered net, and the view's clock arcs would follow from that.
detailed_placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
detailed_placement
estimate_parasitics -placement

# Write the LEF and the SS timing view
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/l1d_bank.lef
write_timing_model -library_name l1d_bank_ss -cell_name l1d_bank $::env(ABSTRACT_DIR)/l1d_bank_SS.lib
puts "abstract: wrote $::env(ABSTRACT_DIR)/l1d_bank.lef and l1d_bank_SS.lib"
