# Clock insertion delay and skew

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

# Read the rising-edge arrival of clk at a clock pin
# The latency of a pin is taken midway between its early and late arrival, so that the
# derates cancel.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Collect the arrivals at register and macro clock pins of one corner
# Clock gates are left out, since they are no ends of the tree.
proc clock_pin_arrivals {corner} {
    set found [dict create registers {} macros {} missing 0]
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            dict incr found missing
        } elseif {[string match fakeram* $master]} {
            dict lappend found macros $arrival
        } else {
            dict lappend found registers $arrival
        }
    }
    return $found
}

# Write one line for each corner
set ::clock_register_means {}
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "clock.rpt"}]
set report [open $report_file w]
puts $report [format "%-8s %8s %8s %8s %8s %8s %8s %8s" corner registers "mean ps" "min ps" "max ps" "skew ps" "macro lo" "macro hi"]
foreach corner $corner_names {
    set found [clock_pin_arrivals $corner]
    set registers [dict get $found registers]
    set macros [dict get $found macros]
    if {[dict get $found missing] || ![llength $registers]} {
        puts $report "$corner: [dict get $found missing] clock pins without an arrival of clk, [llength $registers] registers timed"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict set ::clock_register_means $corner $mean
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set macro_low [expr {[llength $macros] ? [tcl::mathfunc::min {*}$macros] - $mean : 0}]
    set macro_high [expr {[llength $macros] ? [tcl::mathfunc::max {*}$macros] - $mean : 0}]
    puts $report [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f %+8.1f %+8.1f" $corner [llength $registers] \
        $mean $low $high [expr {$high - $low}] $macro_low $macro_high]
}
puts $report "\nMean, min and max are the arrivals of clk at register clock pins, midway between early and"
puts $report "late; skew is max less min. The macro columns give the earliest and latest macro clock pin"
puts $report "against the registers' mean."
close $report
puts "clock: report in $report_file"
puts [exec cat $report_file]
