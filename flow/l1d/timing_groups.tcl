# Failing paths by unit

# Write the failing ends of one side (max or min), grouped by the units of start and end
# Units are the top's module instances, the partitions and the ports.
proc timing_unit {name} {
    set name [string map [list "\\" ""] $name]
    if {[regexp {^(u_bank\d)} $name]} { return partition }
    set first [lindex [split $name ./] 0]
    if {[string match g_port* $first]} { return u_port_in }
    if {[string match u_* $first]} { return $first }
    if {![string match *.* $name] && ![string match */* $name]} { return "port [regsub {\[.*} $name {}]" }
    return other
}

proc write_timing_groups {side file} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set groups [dict create]
    foreach path $paths {
        set key "[timing_unit [get_full_name [get_property $path startpoint]]] -> [timing_unit [get_full_name [get_property $path endpoint]]]"
        set slack [get_property $path slack]
        if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack] }
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    }
    set rows {}
    dict for {key value} $groups { lappend rows [list $key {*}$value] }
    set out [open $file w]
    puts $out [format "%-54s %8s %10s" "start -> end ($side)" ends "worst ps"]
    foreach row [lsort -real -index 2 $rows] { puts $out [format "%-54s %8d %10.1f" {*}$row] }
    close $out
    puts "timing: [llength $paths] failing $side ends in [dict size $groups] groups, in $file"
}
