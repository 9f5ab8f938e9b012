# Synthesis of one level

# Take the level from the command line and the folders from the environment
set level [lindex $argv 0]
if {$level ni {l1d_bank l1d}} {
    puts stderr "synth: give the level, l1d_bank or l1d"
    exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set out_dir [setting SYNTH_OUT [file join $root build $level synth]]
set kit_dir [setting KIT_DIR [file join $root build kit asap7]]
set lib_dir [file join $kit_dir lib NLDM]
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS 4]

# Read the standard cells at SS
# RVT carries most of the logic; LVT and SLVT are there for the late paths, and
# the SLVT share is measured below against its 25% cap.
set flavors {RVT LVT SLVT}
foreach flavor $flavors {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib]
}

# Read the macros last, since the first library sets the units
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_32x46.lib]
# The top reads the partition as a black box without a timing view, so that its netlist
# does not depend on whether the partition's views have been built yet.
if {$level eq "l1d"} {
    lappend macro_libs $lib_dir/fakeregfile_64x64.lib
}
foreach lib $macro_libs {
    if {[string match *fakeram_256x128* $lib]} {
        puts stderr "synth: withdrawn macro in the library list: $lib"
        exit 1
    }
}
read_liberty $macro_libs

# Bar cells that layout or scan can't take
# DFFHQx4 and the negative-edge and asynchronous flops have no SDFH scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Read the RTL of the level
# A change after freeze reads a patched copy of rtl/ (eco/eco.mk)
set rtl [setting SYNTH_RTL [file join $root rtl]]
set sources [list $rtl/l1d_pkg.sv]
if {$level eq "l1d_bank"} {
    lappend sources {*}[lsort [glob $rtl/l1d_bank*.sv]]
    foreach wrapper {l1d_data_ram l1d_tag_ram l1d_clock_gate} {
        lappend sources $rtl/$wrapper.sv
    }
} else {
    foreach file [lsort [glob $rtl/*.sv]] {
        if {$file ni $sources} { lappend sources $file }
    }
    # The bank is a hardened partition, placed as a macro
    read_rtl -blackbox l1d_bank
}
read_rtl -top $level -include $rtl {*}$sources

# Read the functional constraints
set sdc [setting SYNTH_SDC [file join $root constraints $level.func.sdc]]
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# Keep the instantiated clock gates as they are
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*} *]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages [file join $out_dir stages]

# Write the netlist and reports
write_netlist [file join $out_dir $level.v]
report_results > [file join $out_dir results.rpt]
report_cell_usage > [file join $out_dir cells.rpt]
report_checks -path_count 20 > [file join $out_dir paths.rpt]
report_worst_slack -max >> [file join $out_dir paths.rpt]
report_tns -max >> [file join $out_dir paths.rpt]
write_register_record [file join $out_dir registers.tsv]

# Count cells, flops, area and Vt shares
set counts [dict create cells 0 flops 0 gates 0 macros 0 R 0 L 0 SL 0]
set area [dict create all 0.0 cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set size [get_property $cell area]
    # A black box without a timing view has no area
    if {$size eq ""} { set size 0.0 }
    dict set area all [expr {[dict get $area all] + $size}]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || $master eq "l1d_bank"} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    dict incr counts cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[string match DFF* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts gates }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} { dict incr counts $flavor }
}
set report [open [file join $out_dir $level.synth.rpt] w]
puts $report "level            $level"
puts $report "constraints      $sdc"
foreach key {cells flops gates macros} {
    puts $report [format "%-16s %d" $key [dict get $counts $key]]
}
puts $report [format "%-16s %.2f um2" "cell area" [dict get $area cells]]
puts $report [format "%-16s %.2f um2" "macro area" [dict get $area macros]]
foreach flavor {R L SL} name {RVT LVT SLVT} {
    set share [expr {100.0 * [dict get $counts $flavor] / max(1, [dict get $counts cells])}]
    puts $report [format "%-16s %d (%.1f%%)" $name [dict get $counts $flavor] $share]
}
close $report
