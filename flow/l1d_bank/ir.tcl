# Bank partition static IR drop

source [file join [file dirname [info script]] .. common libraries.tcl]
set stage $::env(IR_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Legalize a copy of a global placement, so that every cell sits on its rails
# The result is not saved; the flow legalizes in its own step later.
if {[string match 3_* $stage]} {
    detailed_placement
    global_connect
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Give the macros their full-rate power: 3 mW a 256x64, 1 mW a 32x46
# The logic draws what the power report gives at the default activity.
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
        fakeram_32x46 { set_pdnsim_inst_power -inst [$inst getName] -power 0.001 }
    }
}

# Analyze both supplies, fed on the M6 straps that are the partition's pins
set voltage [dict get {SS 0.63 TT 0.70 FF 0.77} $library_corner]
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set ir $::env(IR_REPORT)
set file [open $ir w]
puts $file "Static IR drop of stage $stage at $library_corner ($voltage V). Macros at 3 mW (256x64) and"
puts $file "1 mW (32x46); logic by report_power at its default activity."
puts $file "The partition's share of the drop is 0.6% of the supply ([format %.2f [expr {6.0 * $voltage}]] mV).\n"
close $file
report_power -digits 3 >> $ir
foreach net {VDD VSS} {
    tee -file $ir -append [list analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file [file rootname $ir]_$net.csv]
}
puts "ir: report in $ir"
