# Flat timing across the top and its partitions

# Files come from the environment; each has a default in the layout builds.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set root [file normalize [file join [file dirname [info script]] ..]]
set kit [setting PLATFORM_DIR $root/build/kit/asap7]
set top_netlist [setting FLAT_TOP_NETLIST $root/build/l1d/results/asap7/l1d/base/6_final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/l1d/results/asap7/l1d/base/6_final.spef]
set bank_netlist [setting FLAT_BANK_NETLIST $root/build/l1d_bank/results/asap7/l1d_bank/base/6_final.v]
set bank_spef_dir [setting FLAT_BANK_SPEF_DIR $root/build/l1d_bank/abstract]
set report_file [setting FLAT_REPORT $root/build/l1d/reports/asap7/l1d/base/flat_timing.rpt]
set cases {{SS func} {SS shift} {FF func} {FF shift}}
set timer [setting FLAT_TIMER sta]

# Run every corner and mode in a session of its own, then judge them together
# One corner a session keeps the fast corner's clock arrivals its own.
if {![info exists ::env(FLAT_CORNER)]} {
    set failures 0
    set lines {}
    foreach case $cases {
        lassign $case corner mode
        set log [file rootname $report_file]_${corner}_$mode.log
        puts "flat: timing $mode at $corner, log in $log"
        set status [catch {exec env FLAT_CORNER=$corner FLAT_MODE=$mode {*}$timer -no_init -no_splash -exit \
            [info script] > $log 2>@1} message]
        set result ""
        if {[file readable $log]} {
            set file [open $log]
            regexp -line {^flat: RESULT .*$} [read $file] result
            close $file
        }
        if {$status || ![regexp {RESULT (\S+) (\S+) setup ([-0-9.]+) tns ([-0-9.]+) hold ([-0-9.]+) tns ([-0-9.]+)} \
                $result -> - - setup setup_tns hold hold_tns]} {
            incr failures
            lappend lines [format "%-4s %-6s FAIL: the session ended without a result (%s)" $corner $mode \
                [lindex [split $message "\n"] end]]
            continue
        }
        set failed [expr {$setup < 0.0 || $hold < 0.0}]
        if {$failed} { incr failures }
        lappend lines [format "%-4s %-6s %10.1f %12.1f %10.1f %12.1f  %s" $corner $mode $setup $setup_tns $hold \
            $hold_tns [expr {$failed ? "FAIL" : "pass"}]]
    }
    set out [open $report_file w]
    puts $out "Top netlist  $top_netlist"
    puts $out "Top SPEF     $top_spef"
    puts $out "Bank netlist $bank_netlist (u_bank0 to u_bank3)"
    puts $out "Bank SPEF    $bank_spef_dir/l1d_bank_<corner>.spef, read for each instance by -path"
    puts $out [format "%-4s %-6s %10s %12s %10s %12s" corner mode "setup ps" "setup TNS" "hold ps" "hold TNS"]
    puts $out [join $lines "\n"]
    close $out
    puts [exec cat $report_file]
    if {$failures} {
        puts "flat: $failures of [llength $cases] cases failed"
        exit 1
    }
    puts "flat: all cases met"
    exit 0
}

# Read the cells and macros of one corner
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef_dir/l1d_bank_$corner.spef] {
    if {![file readable $file]} { error "flat: missing $file" }
}
set lib_dir $kit/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
    }
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Link both levels' netlists, the partitions as their own netlist
read_verilog $bank_netlist
read_verilog $top_netlist
link_design l1d
set banks [get_cells u_bank*]
if {[llength $banks] != 4} { error "flat: expected four partition instances, found [llength $banks]" }

# Read the parasitics of the top and of each partition instance
proc read_parasitics {} {
    global top_spef bank_spef_dir corner
    read_spef $top_spef
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        read_spef -path $bank $bank_spef_dir/l1d_bank_$corner.spef
    }
}
read_parasitics

# Read the mode's constraints against the built tree, with the partition's macro derates
# The SDC sets loads after the parasitics, so these are read once more behind it.
set ::clock_tree_built 1
read_sdc $root/constraints/l1d.$mode.sdc
foreach macro {fakeram_256x64 fakeram_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
set_propagated_clock [all_clocks]
read_parasitics

# Report the worst paths and the result line
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat: RESULT %s %s setup %.1f tns %.1f hold %.1f tns %.1f" $corner $mode $setup $setup_tns $hold $hold_tns]
