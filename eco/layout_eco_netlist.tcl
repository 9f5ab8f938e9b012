# Functional ECO on a routed database, by a patched netlist
#
# The patched netlist is the routed netlist with the fix's cells laid in and proved equal to
# the patched RTL's synthesized netlist (scripts/eco_rectify.py). The place-and-route tool's own
# steps (ECO_TOOL_STEPS, in tools/) take it into the routed design; this script holds every start
# cell in place around them, keeps the partition's open layer clear for the top, routes, puts the
# fill back, and counts what changed against the start.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { utl::error ECO 21 "eco: $name is not set" }
    return $default
}

# Load the routed start with the level's libraries, constraints and wire values
source [setting ECO_LIBRARIES]
read_db [setting ECO_START]
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
source [setting ECO_RC $::env(PLATFORM_DIR)/setRC.tcl]
set_propagated_clock [all_clocks]
source [setting ECO_TOOL_STEPS]
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set report [open [setting ECO_REPORT] w]
proc note {text} {
    puts "eco: $text"
    puts $::report $text
    flush $::report
}

# Fill, decap and tap cells, which the ECO takes out and puts back
proc is_fill {inst} {
    set type [[$inst getMaster] getType]
    return [expr {$type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match "DECAP*" [[$inst getMaster] getName]]}]
}

# Record every start cell's place, orientation, kind and status, and every net's wiring
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName] [$inst getPlacementStatus] [is_fill $inst]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set start_wires [$net getName] "[$wire getLength]/[$wire length]" }
}
note "start: [dict size $start_cells] cells and [dict size $start_wires] routed nets in [setting ECO_START]"

# Keep the partition's wires on its open layer inside the released abstract's obstructions
# there; the rest of that layer is the top's, whose wires run over the partition. The area is
# set as routing obstructions, in strips one track high, for the time of the routes.
set keepouts {}
if {[setting ECO_KEEPOUT none] ne "none"} {
    source [setting ECO_KEEPOUT]
    set keepout_layer [[ord::get_db_tech] findLayer $eco_keepout_layer]
    if {$keepout_layer eq "NULL"} { utl::error ECO 22 "eco: no layer $eco_keepout_layer" }
    foreach rect $eco_keepout {
        lappend keepouts [odb::dbObstruction_create $block $keepout_layer {*}$rect]
    }
    note "keepout: [llength $keepouts] rectangles of $eco_keepout_layer kept out of the routes"
}

# Hold every placed start cell where it stands
proc hold_start {status} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] || [[$inst getMaster] isBlock] || [is_fill $inst]} { continue }
        if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus $status }
    }
}
proc count_moved {stage} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} { continue }
        lassign [dict get $::start_cells $name] location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved "$name from $location to [$inst getLocation]"
        }
    }
    note "moved: [llength $moved] start cells after $stage"
    if {[llength $moved]} {
        foreach line [lrange $moved 0 9] { note "moved: $line" }
        utl::error ECO 23 "eco: [llength $moved] start cells moved"
    }
}
hold_start FIRM

# The clock nets keep their wires, which lie 34 nm inside the keep-out's edge, where their
# non-default rule asks 64 nm of spacing, so the router would route them again. With
# ECO_CLOCK_NDR_OFF their rule is set aside for the time of the routes and given back before
# the write; the new wires beside them keep the layer's own spacing.
set clock_rules {}
if {[setting ECO_CLOCK_NDR_OFF 0]} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {[$net getSigType] eq "CLOCK" && $rule ne "NULL"} {
            lappend clock_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    note "clock: the non-default rule of [expr {[llength $clock_rules] / 2}] clock nets set aside for the routes"
}

set_routing_layers -signal [setting ECO_SIGNAL_LAYERS] -clock [setting ECO_CLOCK_LAYERS]
set_dont_use [setting ECO_DONT_USE]
lassign [split [setting ECO_SIGNAL_LAYERS] -] bottom top
set seed [setting ECO_SEED 7]

# Take the patched netlist in, and route
eco_take_netlist [setting ECO_NETLIST] [setting ECO_SETUP_MARGIN 30] $rules
count_moved "the netlist"
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $seed \
    -output_drc [setting ECO_DRC] -verbose 1
check_wiring

# Repair on the extracted wires
if {[setting ECO_ROUTED_REPAIR 1]} {
    eco_routed_repair [setting ECO_ROUTED_MARGIN 25] [setting ECO_HOLD_MARGIN 5] $rules $bottom $top $seed
    count_moved "the routed repair"
}

# Threshold swaps on the late paths, start cells included, none moved
if {[setting ECO_VT_MARGIN 0] > 0} {
    hold_start PLACED
    eco_vt_swap [setting ECO_VT_MARGIN]
    hold_start FIRM
    count_moved "the threshold swaps"
}

# Put the fill back and connect the supplies
filler_placement -prefix ECO_FILLER_ [setting ECO_FILL_CELLS]
global_connect
check_placement
count_moved "the fill"
report_worst_slack -max
report_worst_slack -min

# Give every start cell back its own status
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 3] }
}

# Count what changed against the start: cells removed, added and resized, and rerouted nets
set removed {}
set resized {}
foreach name [dict keys $start_cells] {
    lassign [dict get $start_cells $name] location orient master status fill
    if {$fill} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend resized [list $name $master [[$inst getMaster] getName]]
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_fill $inst]} { incr added }
}
set rerouted 0
set clock_rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? "" : "[$wire getLength]/[$wire length]"}]
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $now} {
        incr rerouted
        if {[$net getSigType] eq "CLOCK"} { incr clock_rerouted }
    }
}
foreach entry $resized { note "resized: [join $entry { }]" }
note "cells: $added added, [llength $removed] removed, [llength $resized] resized, 0 moved"
note "route: $rerouted nets rerouted, $clock_rerouted of them clock nets"
set json [open [setting ECO_JSON] w]
puts $json "{"
puts $json "  \"cells_added\": $added,"
puts $json "  \"cells_removed\": \[[join [lmap name [lsort $removed] { format {"%s"} [string map {\\ \\\\} $name] }] {, }]\],"
puts $json "  \"cells_resized\": \[[join [lmap entry [lsort -index 0 $resized] { format {"%s"} [string map {\\ \\\\} [lindex $entry 0]] }] {, }]\],"
puts $json "  \"nets_rerouted\": $rerouted"
puts $json "}"
close $json

foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
}
foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}
write_db [setting ECO_OUT]
note "wrote [setting ECO_OUT]"
close $report
