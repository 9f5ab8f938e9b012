# Synthesis of an ECO patch module

# Take the module, its file and the netlist to write from the command line
lassign $argv name source netlist
if {$netlist eq ""} {
    puts stderr "eco_patch: give the module name, its file and the netlist to write"
    exit 1
}
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set lib_dir [file join [setting KIT_DIR [file join $root build kit asap7]] lib NLDM]
set_thread_count 1

# Read the standard cells at SS, as the level's synthesis does
foreach flavor {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# Map the patch for delay against the budget of its routed start
read_rtl -top $name $source
if {[setting ECO_PATCH_SDC none] ne "none"} {
    read_sdc $::env(ECO_PATCH_SDC)
    synthesize -goal speed -effort high
} else {
    synthesize -period [setting ECO_PATCH_PERIOD 952]
}
write_netlist $netlist
report_cell_usage
