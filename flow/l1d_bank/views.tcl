# Bank partition views of one corner

source [file join [file dirname [info script]] .. common libraries.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set corner $library_corner

# Read the functional constraints without the port drivers
# A driver on the clock pin would enter every arc of the timing view.
if {![info exists ::env(L1D_SKIP_DRIVERS)] || !$::env(L1D_SKIP_DRIVERS)} {
    utl::error FLW 841 "views: the port drivers must be left out of the timing view"
}
# The port loads are set after the extraction, so the parasitics are read back in behind them.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/l1d_bank_$corner.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $views/l1d_bank_$corner.spef

# Count the tree into the view, not a source latency
set_clock_latency -source 0 [all_clocks]

# Write the timing view and, once, the abstract
write_timing_model -library_name l1d_bank_[string tolower $corner] -cell_name l1d_bank \
    $views/l1d_bank_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/l1d_bank_closed.lef
    puts "views: wrote $views/l1d_bank_closed.lef"
}
puts [format "views: wrote l1d_bank_%s.lib and l1d_bank_%s.spef (setup %.1f ps, hold %.1f ps with ideal input edges)" \
    $corner $corner [worst_slack -max] [worst_slack -min]]
