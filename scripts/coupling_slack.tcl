# Slack at the sinks of listed nets

# Check the settings and pick the check of the corner
foreach name {PLATFORM_DIR LIBRARY_CORNER COUPLING_DESIGN COUPLING_NETLIST COUPLING_SPEF COUPLING_SDC COUPLING_NETS COUPLING_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "coupling: FAIL $name is not set"
        exit 1
    }
}
set corner $::env(LIBRARY_CORNER)
if {$corner eq "SS"} {
    set column setup_ps
    set property slack_max
} elseif {$corner eq "FF"} {
    set column hold_ps
    set property slack_min
} else {
    puts "coupling: FAIL corner $corner, expected SS or FF"
    exit 1
}

# Read the cells of the corner and the macros
source [file join [file dirname [info script]] .. flow common libraries.tcl]
if {[info exists ::env(COUPLING_LIBS)]} {
    foreach lib $::env(COUPLING_LIBS) {
        if {![file readable $lib]} {
            puts "coupling: FAIL cannot read $lib"
            exit 1
        }
        read_liberty $lib
    }
}

# Link the netlist
read_verilog $::env(COUPLING_NETLIST)
link_design $::env(COUPLING_DESIGN)

# Read the parasitics around the constraints of the built tree
# The port budgets measure clock arrivals, so the parasitics come first, and they are read
# again behind the SDC since its port loads are set after them.
read_spef $::env(COUPLING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COUPLING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(COUPLING_SPEF)
puts [format "coupling: %s worst %s %.1f ps" $corner [expr {$corner eq "SS" ? "setup" : "hold"}] \
    [expr {$corner eq "SS" ? [worst_slack -max] : [worst_slack -min]}]]

# Index the nets by name without escapes
set file [open $::env(COUPLING_NETS)]
set wanted [split [string trim [read $file]] "\n"]
close $file
set by_name [dict create]
foreach net [get_nets *] {
    dict set by_name [string map {\\ {}} [get_full_name $net]] $net
}
set missing {}
foreach name $wanted {
    if {![dict exists $by_name $name]} { lappend missing $name }
}
if {[llength $missing]} {
    puts "coupling: FAIL [llength $missing] of [llength $wanted] nets are not in the netlist, first [lindex $missing 0]"
    exit 1
}

# Write the worst slack over the input pins and output ports on each net
set out [open $::env(COUPLING_TABLE).part w]
puts $out "net\tsinks\t$column"
foreach name $wanted {
    set net [dict get $by_name $name]
    set sinks [get_pins -quiet -of_objects $net -filter "direction != output"]
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "input"} { lappend sinks $port }
    }
    set worst INF
    foreach sink $sinks {
        set slack [get_property $sink $property]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    puts $out [format "%s\t%d\t%s" $name [llength $sinks] [expr {$worst eq "INF" ? "-" : [format %.2f $worst]}]]
}
close $out
file rename -force $::env(COUPLING_TABLE).part $::env(COUPLING_TABLE)
puts "coupling: $corner slack of [llength $wanted] nets in $::env(COUPLING_TABLE)"
