# Bank partition static IR drop

source [file join [file dirname [info script]] .. common libraries.tcl]
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Legalize a copy of the placement, so that every cell sits on its rails
# The result is not saved; the flow legalizes in its own step later.
detailed_placement
global_connect
estimate_parasitics -placement

# Give the macros their full-rate power: 3 mW a 256x64, 1 mW a 32x46
# The logic draws what the power report gives at the default activity.
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
        fakeram_32x46 { set_pdnsim_inst_power -inst [$inst getName] -power 0.001 }
    }
}

# Analyze both supplies at SS, fed on the M6 straps that are the partition's pins
set voltage 0.63
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set ir $reports/place_ir.rpt
set file [open $ir w]
puts $file "Static IR drop at SS ($voltage V) on the grid after global placement, with a legalized copy"
puts $file "of the placement. Macros at 3 mW (256x64) and 1 mW (32x46); logic by report_power."
puts $file "The partition's share of the drop is 0.6% of the supply ([format %.1f [expr {6.0 * $voltage}]] mV).\n"
close $file
report_power -digits 3 >> $ir
foreach net {VDD VSS} {
    tee -file $ir -append [list analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $reports/place_ir_$net.csv]
}
puts "ir: report in $ir"
