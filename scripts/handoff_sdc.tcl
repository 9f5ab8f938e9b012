# Hand-off constraints of one level and mode

# Read the slow libraries, the partition's view and the final netlist
set kit $::env(PLATFORM_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] {
    if {![file readable $file]} {
        puts "handoff: FAIL missing $file"
        exit 1
    }
}
foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $flavor]
    }
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
if {$level eq "l1d"} { read_liberty $::env(HANDOFF_BANK_LIB) }
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Resolve the budgets against the routed tree and write them out as plain SDC
# The port budgets count from the registers' mean clock arrival, so they are computed here
# from the routed design and written as numbers that any timer reads.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $level.$mode.sdc]
set_propagated_clock [all_clocks]
write_sdc -digits 2 $::env(HANDOFF_SDC)
puts "handoff: wrote $::env(HANDOFF_SDC) ([llength [all_clocks]] clocks)"
