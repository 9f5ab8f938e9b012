# Top clock insertion delay and skew

# Name the timing corners of the session
set corner_names {}
if {![catch {sta::corners} corner_list]} {
    foreach corner $corner_list { lappend corner_names [$corner name] }
} else {
    foreach scene [sta::scenes] {
        if {[catch {$scene name} name]} { set name $scene }
        lappend corner_names $name
    }
}

# Read a partition view's insertion delay, from its max_clock_tree_path table
# The first entry is taken, at the sharpest clock edge of the table.
proc view_insertion_delay {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> delay]} {
        error "clock: no max_clock_tree_path in $liberty"
    }
    return $delay
}

# Read the rising-edge arrival of clk at a clock pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Collect the arrivals at the top's register clock pins, the fill buffer and the partitions
# Clock gates are no ends of the tree and are left out.
proc clock_pin_arrivals {corner} {
    set found [dict create registers {} fill {} partitions {} missing 0]
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            dict incr found missing
        } elseif {$master eq "fakeregfile_64x64"} {
            dict lappend found fill $arrival
        } elseif {$master eq "l1d_bank"} {
            dict lappend found partitions [list [get_full_name $pin] $arrival]
        } else {
            dict lappend found registers $arrival
        }
    }
    return $found
}

# Take each corner's partition view from BANK_LIB_<CORNER> (slow or fast), if given
proc corner_view_delay {corner} {
    set variable BANK_LIB_[string toupper $corner]
    if {[info exists ::env($variable)] && [file readable $::env($variable)]} {
        return [view_insertion_delay $::env($variable)]
    }
    return ""
}

# Write one line for each corner, then each partition pin against the registers' mean
set ::clock_register_means {}
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "clock.rpt"}]
set report [open $report_file w]
puts $report [format "%-8s %9s %8s %8s %8s %8s %8s %8s" corner registers "mean ps" "min ps" "max ps" "skew ps" "fill lo" "fill hi"]
set partition_lines {}
foreach corner $corner_names {
    set found [clock_pin_arrivals $corner]
    set registers [dict get $found registers]
    set fill [dict get $found fill]
    if {[dict get $found missing] || ![llength $registers]} {
        puts $report "$corner: [dict get $found missing] clock pins without an arrival of clk, [llength $registers] registers timed"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict set ::clock_register_means $corner $mean
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set fill_low [expr {[llength $fill] ? [tcl::mathfunc::min {*}$fill] - $mean : 0}]
    set fill_high [expr {[llength $fill] ? [tcl::mathfunc::max {*}$fill] - $mean : 0}]
    puts $report [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f %+8.1f %+8.1f" $corner [llength $registers] \
        $mean $low $high [expr {$high - $low}] $fill_low $fill_high]
    set view [corner_view_delay $corner]
    foreach entry [dict get $found partitions] {
        lassign $entry pin arrival
        if {$view eq ""} {
            lappend partition_lines [format "%-8s %-14s %8.1f %8s %8s" $corner $pin $arrival - -]
        } else {
            lappend partition_lines [format "%-8s %-14s %8.1f %8.1f %+8.1f" $corner $pin $arrival $view \
                [expr {$arrival + $view - $mean}]]
        }
    }
}
puts $report ""
puts $report [format "%-8s %-14s %8s %8s %8s" corner partition "pin ps" "view ps" "offset"]
puts $report [join $partition_lines "\n"]
puts $report "\nMean, min and max are the arrivals of clk at the top's register clock pins, midway between"
puts $report "early and late; skew is max less min. The fill columns give the earliest and latest fill buffer"
puts $report "clock pin against the registers' mean. A partition's offset is its clk pin arrival plus its"
puts $report "view's insertion delay (max_clock_tree_path), less the registers' mean."
close $report
puts "clock: report in $report_file"
puts [exec cat $report_file]
