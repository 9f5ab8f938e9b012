# Cell and macro libraries of one corner

# Take the corner from LIBRARY_CORNER (SS, TT or FF), SS by default
# The macros have one view, which serves every corner.
set library_corner [expr {[info exists ::env(LIBRARY_CORNER)] ? $::env(LIBRARY_CORNER) : "SS"}]
if {$library_corner ni {SS TT FF}} { error "libraries: no corner $library_corner" }
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${library_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${library_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${library_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${library_corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${library_corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_32x46.lib
