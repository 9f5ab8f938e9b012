# Hold ECO on the routed top

# Load the routed design with the constraints against the built tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
source [file join $::env(DESIGN_DIR) flow_constraints.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Free the HB delay cells, which the platform's list of cells not to use takes in
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Hold every start cell in place, so that only the new cells move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
remove_fillers

# Cut back the listed supply strap end that crowds a partition pin
# The top's grid trim cuts straps out of the partitions' keep-outs only, and here one M5 strap
# ends 96 nm below a partition pin that it overlaps by 4 nm, so the pin's wire cannot reach it
# cleanly. No via of the strap lies in the piece that goes.
if {[info exists ::env(HOLD_ECO_TRIM)] && $::env(HOLD_ECO_TRIM) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $::env(HOLD_ECO_TRIM) net_name layer_name x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set cut 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
            if {([$box xMin] + [$box xMax]) / 2 != $x || [$box yMin] >= $y || [$box yMax] <= $y} { continue }
            foreach other [$swire getWires] {
                if {![$other isVia]} { continue }
                if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMax] > $y \
                        && [$other yMin] < [$box yMax]} {
                    utl::error ECO 13 "hold eco: a via of $net_name lies in the strap end to be cut"
                }
            }
            set top [$box yMax]
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
            puts "hold eco: $net_name strap on $layer_name at x = $x_um um cut from y = [expr {double($top) / $dbu}] to $y_um um"
            incr cut
        }
    }
    if {$cut != 1} { utl::error ECO 14 "hold eco: $cut strap ends matched $::env(HOLD_ECO_TRIM)" }
}

global_route -start_incremental

# Put a delay cell ahead of each listed register input
# Flat timing across both levels reads these ends a few ps short of hold at FF, where the
# top's own timing sees them met (runs/eco_26_release_1_3.rst).
set touched {}
set added {}
set count 0
foreach name $::env(HOLD_ECO_PINS) {
    set pin [get_pins [string map {[ \[ ] \]} $name]]
    if {[llength $pin] != 1} { utl::error ECO 11 "hold eco: no pin $name" }
    set net [get_nets -of_objects $pin]
    lappend touched [get_full_name $net]
    set buffer [insert_buffer -buffer_cell $::env(HOLD_ECO_CELL) -load_pins $pin \
        -buffer_name hold_eco_$count -net_name hold_eco_net_$count]
    puts "hold eco: [get_full_name $buffer] ($::env(HOLD_ECO_CELL)) ahead of $name"
    lappend added [$block findInst [get_full_name $buffer]]
    incr count
}

# Free the fill and decap sites within 2 um of each new cell, then place it there
set freed 0
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst $added {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} { continue }
        lassign [$other getLocation] ox oy
        if {abs($ox - $x) <= $reach && abs($oy - $y) <= $reach} {
            odb::dbInst_destroy $other
            incr freed
        }
    }
}
puts "hold eco: $freed fill and decap cells freed around the new cells"
detailed_placement
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement

# Route the touched nets again, with the listed nets around a violation of the start, and fill
# the gaps
if {[info exists ::env(HOLD_ECO_REROUTE)]} { lappend touched {*}$::env(HOLD_ECO_REROUTE) }
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc $::env(REPORTS_DIR)/5_6_hold_eco_drc.rpt
detailed_route -or_seed 7 -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $drc -verbose 1

# Route again the signal nets of any violation left, up to three times, each with a seed of its own
# A net hemmed in by a supply wire can keep a violation that the router's own rounds do not
# clear, and a fresh route of it from new guides can clear it.
for {set round 1} {$round <= 3} {incr round} {
    set file [open $drc]
    set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
    close $file
    set signals {}
    foreach item $nets {
        set name [string range $item 4 end]
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { lappend signals $name }
    }
    if {![llength $signals]} { break }
    puts "hold eco: round $round routes again [join $signals {, }]"
    global_route -start_incremental
    foreach name $signals {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -or_seed [expr {7 + $round}] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $drc -verbose 1
}
set file [open $drc]
set left [regexp -all {violation type:} [read $file]]
close $file
puts "hold eco: $left route violations left"
if {$left} { utl::error ECO 12 "hold eco: $left route violations left, see $drc" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the ends on the routed wires
estimate_parasitics -global_routing
foreach name $::env(HOLD_ECO_PINS) {
    report_checks -path_delay min -to [get_pins [string map {[ \[ ] \]} $name]] -digits 1 -format end
}

write_db $::env(RESULTS_DIR)/5_route.odb
puts "hold eco: wrote $::env(RESULTS_DIR)/5_route.odb with $count delay cells"
