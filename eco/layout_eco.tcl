# Functional ECO on a routed database

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { utl::error ECO 1 "eco: $name is not set" }
    return $default
}

# Load the routed start with the level's libraries and constraints
source [setting ECO_LIBRARIES]
read_db [setting ECO_START]
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open [setting ECO_REPORT] w]
proc note {text} {
    puts "eco: $text"
    puts $::report $text
    flush $::report
}

# Record where every start cell stands
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [[$inst getMaster] getName]]
}
note "start: [dict size $start_cells] cells in [setting ECO_START]"

# Record every start net's wiring, by its length and its number of wire entries
set start_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set start_wires [$net getName] "[$wire getLength]/[$wire length]" }
}

# Start the incremental global route before any edit, so that it follows them
set_routing_layers -signal [setting ECO_SIGNAL_LAYERS] -clock [setting ECO_CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting ECO_SIGNAL_LAYERS] 0.25
global_route -start_incremental

# Read the patch tables
set cells {}
set nets {}
set moves {}
foreach table [setting ECO_TABLES] {
    source $table
    lappend cells {*}$eco_cells
    lappend nets {*}$eco_nets
    lappend moves {*}$eco_moves
}
note "patch: [llength $cells] cells, [llength $nets] new nets, [llength $moves] load moves"

# Create the patch's nets and cells
foreach net $nets {
    make_net $net
}
foreach cell $cells {
    lassign $cell name master connections
    make_instance $name $master
    foreach {pin net} $connections {
        if {[get_nets -quiet $net] eq ""} { utl::error ECO 2 "eco: $name/$pin names no net $net" }
        connect_pin $net $name/$pin
    }
}

# Move the loads of each cut net to its new driver
# The cut net keeps its driver, which the patch may read.
set patch_pins {}
foreach cell $cells {
    foreach {pin net} [lindex $cell 2] { lappend patch_pins [lindex $cell 0]/$pin }
}
set touched {}
foreach move $moves {
    lassign $move old new
    set count 0
    foreach pin [get_pins -quiet -of_objects [get_nets $old] -filter "direction == input"] {
        set name [get_full_name $pin]
        if {$name in $patch_pins} { continue }
        disconnect_pin $old $pin
        connect_pin $new $name
        incr count
    }
    foreach port [get_ports -quiet -of_objects [get_nets $old] -filter "direction == output"] {
        utl::error ECO 3 "eco: cut net $old drives port [get_full_name $port]"
    }
    note "move: $count loads of $old to $new"
    lappend touched $old $new
}
foreach cell $cells {
    foreach {pin net} [lindex $cell 2] { lappend touched $net }
}
set touched [lsort -unique $touched]

# Place each new cell at the centre of the start cells it connects
proc centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $::start_cells [$peer getName]]} { continue }
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Seat patch cells that read only other patch cells at the centre of those, in order
set pending [lmap cell $cells { lindex $cell 0 }]
for {set round 0} {[llength $pending] && $round < 20} {incr round} {
    set left {}
    foreach name $pending {
        set inst [$block findInst $name]
        set where [centre $inst]
        if {$where eq ""} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} { continue }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer ne $inst && [$peer getPlacementStatus] eq "PLACED"} {
                        set where [$peer getLocation]
                        break
                    }
                }
                if {$where ne ""} { break }
            }
        }
        if {$where eq ""} { lappend left $name; continue }
        $inst setLocation {*}$where
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending]} { utl::error ECO 4 "eco: no place found for $pending" }

# Free the fill under each new cell, within a window around it
set window [expr {int([setting ECO_FILL_WINDOW 1.5] * [$block getDbUnitsPerMicron])}]
set removed {}
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER" || [$other getName] in $removed} { continue }
        set box [$other getBBox]
        if {[$box xMax] < $x - $window || [$box xMin] > $x + $width + $window
            || [$box yMax] < $y - $window || [$box yMin] > $y + $window} { continue }
        lappend removed [$other getName]
    }
}
foreach name $removed {
    odb::dbInst_destroy [$block findInst $name]
}
note "fill: removed [llength $removed] fill and decap cells around the new cells"

# Legalise the new cells alone, every start cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { continue }
    lassign [dict get $start_cells $name] location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
if {$moved} { utl::error ECO 5 "eco: $moved start cells moved in legalisation" }
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    note "place: [lindex $cell 0] [lindex $cell 1] at [$inst getLocation]"
}

# Repair the patched paths alone, every start cell and untouched net held as it is
# The patch cells drive the loads of the nets they replace, which a netlist of its own
# could only guess, so they are sized and buffered here on placed wires.
set patch_cells [lmap cell $cells { lindex $cell 0 }]
foreach inst [$block getInsts] {
    if {[$inst getName] ni $patch_cells} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getName] ni $touched && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
set_dont_use [setting ECO_DONT_USE]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 60]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && $name ni $patch_cells} { lappend added $name }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $added} { lappend touched [$net getName]; break }
    }
}
set touched [lsort -unique $touched]
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    note "size: [lindex $cell 0] [[$inst getMaster] getName]"
}
note "repair: [llength $added] cells added: $added"

# Fill the gaps and connect the supplies
filler_placement -prefix ECO_FILLER_ [setting ECO_FILL_CELLS]
global_connect
check_placement

# Remove the wires of the touched nets and route them again, below the layers kept
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "route: [llength $touched] nets to route"
global_route -end_incremental
lassign [split [setting ECO_SIGNAL_LAYERS] -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed 7 \
    -output_drc [setting ECO_DRC] -verbose 1
check_wiring

# Count the nets whose wiring changed, against the change's budget
# The router rips up any wire outside the layers it is given, so a wrong range reroutes
# every net that used the layers left out.
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? "" : "[$wire getLength]/[$wire length]"}]
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $now} { incr rerouted }
}
note "route: $rerouted nets rerouted against a budget of [setting ECO_REROUTE_LIMIT]"
if {$rerouted > [setting ECO_REROUTE_LIMIT]} {
    utl::error ECO 7 "eco: $rerouted nets rerouted, over the budget of [setting ECO_REROUTE_LIMIT]"
}

# Check again that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { continue }
    lassign [dict get $start_cells $name] location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
if {$moved} { utl::error ECO 6 "eco: $moved start cells moved" }

write_db [setting ECO_OUT]
note "wrote [setting ECO_OUT]"
close $report
