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
source [setting ECO_RC $::env(PLATFORM_DIR)/setRC.tcl]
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

# Keep the partition's wires on its open layer inside the released abstract's obstructions
# there: the rest of that layer is the top's, whose wires run over the partition. The area is
# set as routing obstructions for the time of the ECO's routes and removed before the write.
set keepouts {}
if {[setting ECO_KEEPOUT none] ne "none"} {
    source [setting ECO_KEEPOUT]
    set keepout_layer [[ord::get_db_tech] findLayer $eco_keepout_layer]
    if {$keepout_layer eq "NULL"} { utl::error ECO 11 "eco: no layer $eco_keepout_layer" }
    foreach rect $eco_keepout {
        lappend keepouts [odb::dbObstruction_create $block $keepout_layer {*}$rect]
    }
    note "keepout: [llength $keepouts] rectangles of $eco_keepout_layer kept out of the routes"
}

# Start the incremental global route before any edit, so that it follows them
set_routing_layers -signal [setting ECO_SIGNAL_LAYERS] -clock [setting ECO_CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting ECO_SIGNAL_LAYERS] 0.25
global_route -start_incremental

# Read the patch tables
# A table gives new nets and cells, and may give load moves (every load of a cut net to its
# new driver), pin rewires (one pin to another net), cells to remove (left without loads)
# and the nets that these touch.
set cells {}
set nets {}
set moves {}
set rewires {}
set removes {}
set table_touched {}
foreach table [setting ECO_TABLES] {
    set eco_rewires {}
    set eco_removes {}
    set eco_touched {}
    source $table
    lappend cells {*}$eco_cells
    lappend nets {*}$eco_nets
    lappend moves {*}$eco_moves
    lappend rewires {*}$eco_rewires
    lappend removes {*}$eco_removes
    lappend table_touched {*}$eco_touched
}
note "patch: [llength $cells] cells, [llength $nets] new nets, [llength $moves] load moves,\
    [llength $rewires] pin rewires, [llength $removes] cells to remove"

# Objects by their netlist names; the database keeps the brackets of escaped names escaped
proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
    if {$net eq "NULL"} { utl::error ECO 8 "eco: no net $name" }
    return $net
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [escaped $name]] }
    if {$inst eq "NULL"} { utl::error ECO 9 "eco: no cell $name" }
    return $inst
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error ECO 10 "eco: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Remove the cells that the patch leaves without loads, with their wires, or keep them in place
# as dead cells, so that no start cell is removed
if {[setting ECO_KEEP_DEAD 0]} {
    note "dead: [llength $removes] cells left without loads stay in place"
    set removes {}
}
foreach name $removes {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend table_touched [$net getName] }
    }
    odb::dbInst_destroy $inst
}

# Create the patch's nets and cells, and rewire the pins
foreach net $nets {
    odb::dbNet_create $block $net
}
set db [ord::get_db]
foreach cell $cells {
    lassign $cell name master connections
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} { utl::error ECO 2 "eco: no cell master $master" }
    set inst [odb::dbInst_create $block $lib_master $name]
    foreach {pin net} $connections {
        connect $inst $pin [find_net $net]
    }
}
foreach rewire $rewires {
    lassign $rewire name pin net
    set inst [find_inst $name]
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} { lappend table_touched [$old getName] }
    connect $inst $pin [find_net $net]
    lappend table_touched [[find_net $net] getName]
}
global_connect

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
    foreach {pin net} [lindex $cell 2] { lappend touched [[find_net $net] getName] }
}
foreach name $table_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [escaped $name]] }
    if {$net ne "NULL"} { lappend touched [$net getName] }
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
# The fill cells are found through a grid of buckets, one window wide.
set window [expr {int([setting ECO_FILL_WINDOW 1.5] * [$block getDbUnitsPerMicron])}]
set bucket [expr {4 * $window}]
set fill_grid [dict create]
foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} { continue }
    set box [$other getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        dict lappend fill_grid "$bx,[expr {[$box yMin] / $bucket}]" $other
    }
}
set removed {}
set removed_set [dict create]
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    for {set bx [expr {($x - $window) / $bucket}]} {$bx <= ($x + $width + $window) / $bucket} {incr bx} {
        for {set by [expr {($y - $window) / $bucket - 1}]} {$by <= ($y + $window) / $bucket + 1} {incr by} {
            if {![dict exists $fill_grid "$bx,$by"]} { continue }
            foreach other [dict get $fill_grid "$bx,$by"] {
                set name [$other getName]
                if {[dict exists $removed_set $name]} { continue }
                set box [$other getBBox]
                if {[$box xMax] < $x - $window || [$box xMin] > $x + $width + $window
                    || [$box yMax] < $y - $window || [$box yMin] > $y + $window} { continue }
                dict set removed_set $name 1
                lappend removed $name
            }
        }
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
# The start cells stay FIRM through the repair and its legalisation, which would otherwise
# make room for new buffers by moving them.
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
set patch_set [dict create]
foreach name $patch_cells { dict set patch_set $name 1 }
set touched_set [dict create]
foreach name $touched { dict set touched_set $name 1 }
foreach inst [$block getInsts] {
    if {![dict exists $patch_set [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $touched_set [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
set_dont_use [setting ECO_DONT_USE]
# The patch's cells load the start's nets anew: a fanout bound lets the repair split a touched
# net that now drives many new cells (a set's write enable, for one)
if {[setting ECO_MAX_FANOUT 0]} {
    set_max_fanout [setting ECO_MAX_FANOUT] [current_design]
}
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
    if {![dict exists $start_cells $name] && ![dict exists $patch_set $name]} { lappend added $name }
}
set added_set [dict create]
foreach name $added { dict set added_set $name 1 }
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
        if {[dict exists $added_set [[$iterm getInst] getName]]} { lappend touched [$net getName]; break }
    }
}
set touched [lsort -unique $touched]
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    if {$inst eq "NULL"} {
        note "size: [lindex $cell 0] removed by the repair"
    } else {
        note "size: [lindex $cell 0] [[$inst getMaster] getName]"
    }
}
note "repair: [llength $added] cells added: $added"

proc count_moved {stage} {
    set count 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} { continue }
        lassign [dict get $::start_cells $name] location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr count }
    }
    note "moved: $count start cells after $stage"
}
count_moved "the repair"

# Fill the gaps and connect the supplies
filler_placement -prefix ECO_FILLER_ [setting ECO_FILL_CELLS]
global_connect
check_placement
count_moved "the fill"

# Remove the wires of the touched nets and route them again, below the layers kept
set gone 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { incr gone; continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$gone} { note "route: $gone touched nets were removed by the repair" }
# An ECO too large for the router's repair of the touched nets alone routes every signal net
# again on its global route, the clock nets' wires kept.
# ECO_KEEP_WIRES names a list of nets (eco_keep_wires) whose wires stay as they are unless the
# ECO touches them: with a keep-out, the nets that have wires on the open layer keep them there.
if {[setting ECO_REROUTE_ALL 0]} {
    set keep_wires [dict create]
    if {[setting ECO_KEEP_WIRES none] ne "none"} {
        source [setting ECO_KEEP_WIRES]
        foreach name $eco_keep_wires {
            dict set keep_wires $name 1
            dict set keep_wires [string map {\\ {}} $name] 1
        }
    }
    set touched_now [dict create]
    foreach name $touched { dict set touched_now $name 1 }
    set count 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
        if {[dict exists $keep_wires [$net getName]] && ![dict exists $touched_now [$net getName]]} {
            incr kept
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
    }
    note "route: the wires of $count signal nets removed, clock nets and $kept untouched nets kept"
}
note "route: [llength $touched] nets to route"
global_route -end_incremental
lassign [split [setting ECO_SIGNAL_LAYERS] -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed 7 \
    -droute_end_iter [setting ECO_ROUTE_ROUNDS 64] \
    -output_drc [setting ECO_DRC] -verbose 1
check_wiring

# A repair round on the routed wires: the patch's cells and the cells that the first repair
# added may be sized and buffered again, every start cell and untouched net held as it is,
# and the nets that change are routed again.
for {set round 1} {$round <= [setting ECO_ROUTED_ROUNDS 0]} {incr round} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    set held_now {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held_now $inst
        }
    }
    global_route -start_incremental
    set free [dict merge $patch_set $added_set]
    # With ECO_ROUTED_SIZE_START, the start cells that drive a touched net may be sized in place
    # too (they stay FIRM): the patch's loads on them are new.
    if {[setting ECO_ROUTED_SIZE_START 0]} {
        foreach name [dict keys $touched_set] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                    if {[dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isBlock]
                        && ![string match "*DFF*" [[$inst getMaster] getName]]
                        && ![string match "SDF*" [[$inst getMaster] getName]]
                        && ![string match "ICG*" [[$inst getMaster] getName]]} {
                        dict set free [$inst getName] 1
                    }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched_set [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
    }
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin [setting ECO_ROUTED_MARGIN 30]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
    }
    detailed_placement
    foreach inst $held_now {
        $inst setPlacementStatus PLACED
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set added_set $name 1
            lappend added $name
            lappend changed $inst
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            if {[dict exists $start_cells $name]} {
                note "resized: $name [lindex [dict get $start_cells $name] 3] to [[$inst getMaster] getName]"
            }
        }
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    foreach net [dict values $nets] {
        dict set touched_set [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    filler_placement -prefix ECO_FILLER_R${round}_ [setting ECO_FILL_CELLS]
    global_connect
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed 7 \
        -droute_end_iter [setting ECO_ROUTE_ROUNDS 64] -output_drc [setting ECO_DRC] -verbose 1
    check_wiring
    note "routed repair $round: [llength $changed] cells added or sized, [dict size $nets] nets routed again"
    count_moved "routed repair $round"
}

# Count the nets whose wiring changed, against the change's budget
# The router rips up any wire outside the layers it is given, so a wrong range reroutes
# every net that used the layers left out.
# With ECO_REROUTE_ALL the budget is every signal net; the clock nets that the router moved are counted.
set rerouted 0
set clock_rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? "" : "[$wire getLength]/[$wire length]"}]
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $now} {
        incr rerouted
        if {[$net getSigType] eq "CLOCK"} { incr clock_rerouted }
    }
}
if {[setting ECO_REROUTE_ALL 0]} {
    note "route: $rerouted nets rerouted, every signal net in the budget; $clock_rerouted clock nets rerouted"
} else {
    note "route: $rerouted nets rerouted against a budget of [setting ECO_REROUTE_LIMIT]"
    if {$rerouted > [setting ECO_REROUTE_LIMIT]} {
        utl::error ECO 7 "eco: $rerouted nets rerouted, over the budget of [setting ECO_REROUTE_LIMIT]"
    }
}

# Check again that no start cell moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { continue }
    lassign [dict get $start_cells $name] location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved "$name [[$inst getMaster] getName] from $location to [$inst getLocation]"
    }
}
if {[llength $moved]} {
    foreach line [lrange $moved 0 9] { note "moved: $line" }
    utl::error ECO 6 "eco: [llength $moved] start cells moved"
}

foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}
write_db [setting ECO_OUT]
note "wrote [setting ECO_OUT]"
close $report
