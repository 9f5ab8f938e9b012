# Hand-off package trial

# Read the folder and the kit copy from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set root [file normalize [file join [file dirname [info script]] ..]]
set package [file normalize [setting HANDOFF_DIR $root/build/handoff]]
set kit [file normalize [setting PLATFORM_DIR $root/build/kit/asap7]]
set cases {{l1d func} {l1d shift} {l1d_bank func} {l1d_bank shift}}

# Run each case in a fresh session of the timer, then print the figures together
# A warning in a case's log fails it too, since an SDC or SPEF object that is not found
# is only a warning.
if {![info exists ::env(HANDOFF_TRIAL_LEVEL)]} {
    set timer [setting HANDOFF_TRIAL_TIMER ""]
    if {$timer eq ""} {
        puts "trial: FAIL no timer given in HANDOFF_TRIAL_TIMER"
        exit 1
    }
    set logs [file normalize [setting HANDOFF_TRIAL_LOGS $root/build/handoff_trial]]
    file mkdir $logs
    set failures 0
    set lines {}
    foreach case $cases {
        lassign $case level mode
        set log $logs/trial_${level}_$mode.log
        puts "trial: $level $mode at SS from $package, log in $log"
        set status [catch {exec env HANDOFF_TRIAL_LEVEL=$level HANDOFF_TRIAL_MODE=$mode HANDOFF_DIR=$package \
            PLATFORM_DIR=$kit {*}$timer -no_init -no_splash -exit [info script] > $log 2>@1} message]
        set text ""
        if {[file readable $log]} {
            set file [open $log]
            set text [read $file]
            close $file
        }
        set warnings [regexp -all -line -nocase {^\[?warning} $text]
        foreach line [split $text "\n"] {
            if {[string match "trial: *" $line] || [regexp -nocase {^\[?(warning|error)} $line]} {
                puts "  $line"
            }
        }
        if {$status || ![regexp -line {^trial: RESULT \S+ \S+ setup ([-0-9.]+) tns ([-0-9.]+)} $text -> setup tns]} {
            set reason [lindex [split [string trim $message] "\n"] end]
            regexp -line {^trial: FAIL (.*)$} $text -> reason
            regexp -line {^Error: (.*)$} $text -> reason
            regexp -line {^\[ERROR [^\]]*\] (.*)$} $text -> reason
            incr failures
            lappend lines [format "%-9s %-6s FAIL: %s" $level $mode $reason]
            continue
        }
        if {$warnings} {
            incr failures
            lappend lines [format "%-9s %-6s %10.1f %12.1f  FAIL: %d warning(s)" $level $mode $setup $tns $warnings]
            continue
        }
        lappend lines [format "%-9s %-6s %10.1f %12.1f" $level $mode $setup $tns]
    }
    puts [format "%-9s %-6s %10s %12s" level mode "setup ps" "setup TNS"]
    puts [join $lines "\n"]
    if {$failures} {
        puts "trial: FAIL, $failures of [llength $cases] cases"
        exit 1
    }
    puts "trial: every case read, linked and timed at SS"
    exit 0
}

# Check that the case's files are in the folder
set level $::env(HANDOFF_TRIAL_LEVEL)
set mode $::env(HANDOFF_TRIAL_MODE)
set netlist $package/$level.v
set sdc $package/$level.$mode.sdc
if {$level eq "l1d"} {
    set spef $package/l1d.spef
    set files [list $netlist $spef $sdc $package/l1d_bank.lef $package/l1d_bank_SS.lib]
    set macros {fakeregfile_64x64}
} else {
    set spef $package/l1d_bank_SS.spef
    set files [list $netlist $spef $sdc]
    set macros {fakeram_256x64 fakeram_32x46}
}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "trial: FAIL missing or empty $file"
        exit 1
    }
}
puts "trial: reading [join [lmap file $files {file tail $file}] {, }]"

# Read the kit's technology, cells at SS and macros
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set lib_dir $kit/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor]
    }
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
}

# Read the partition as a cell of the top
if {$level eq "l1d"} {
    read_lef $package/l1d_bank.lef
    read_liberty $package/l1d_bank_SS.lib
}

# Link the netlist, and fail on any instance without a timing view
read_verilog $netlist
link_design $level
set unlinked {}
set instances 0
foreach instance [get_cells -hierarchical *] {
    incr instances
    if {[get_property $instance liberty_cell] eq "NULL"} {
        dict lappend unlinked [get_property $instance ref_name] [get_full_name $instance]
    }
}
dict for {cell names} $unlinked {
    puts "trial: FAIL [llength $names] instance(s) of $cell have no timing view, first [lindex $names 0]"
}
if {[dict size $unlinked]} { exit 1 }
puts "trial: $level linked, $instances instances"
if {$level eq "l1d" && [llength [get_cells -quiet u_bank*]] != 4} {
    puts "trial: FAIL expected four partition instances, found [llength [get_cells -quiet u_bank*]]"
    exit 1
}

# Read the mode's constraints and the parasitics
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
    puts "trial: FAIL $sdc defines no clock"
    exit 1
}
read_spef $spef
report_parasitic_annotation

# Report setup at SS
report_checks -path_delay max -digits 1
puts [format "trial: RESULT %s %s setup %.1f tns %.1f" $level $mode [worst_slack -max] [total_negative_slack -max]]
