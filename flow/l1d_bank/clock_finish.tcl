# Bank partition clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the register tree's nets, with no clock gate on the way from the clk pin
# A net counts if an even number of inverters lie above it.
set queue [list [list [[$block findBTerm clk] getNet] 0]]
set tree_nets {}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$inversions % 2 == 0} { lappend tree_nets $net }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
            }
        }
    }
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Record the tree as built
estimate_parasitics -placement
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock_tree.rpt
source $::env(CLOCK_REPORT_TCL)

# Give each memory clock pin a buffer of its own beside the macro's pin edge
# A macro's clock pin loads 25 fF, and a data macro's lies at the north end of its pin edge,
# 42 um up the channel. On a net of the register tree that load would hold back every
# register below it. Each buffer sits where rows are nearest the pin: a data macro's in the
# channel mouth, a tag macro's beside its clock pin.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set inputs {}
foreach entry $::memory_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set x [expr {$mirrored ? [$box xMax] + round(2.5 * $dbu) : [$box xMin] - round(3.5 * $dbu)}]
    if {[$inst getMaster] eq [[ord::get_db] findMaster fakeram_256x64]} {
        set y [expr {[$box yMin] + round(6.0 * $dbu)}]
    } else {
        set y [[$clock_pin getBBox] yMin]
    }
    set suffix [regsub -all {\.} $name _]
    set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$suffix"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "memory_clock_$suffix"]
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    dict set inputs $name [list [$buffer findITerm A] $x $y]
}

# Time each net of the tree at its driver
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
        }
    }
    return 0.0
}
set net_arrivals [lmap net $tree_nets { list $net [net_arrival $net] }]

# Hang each macro on the net of the register tree that brings its clock pin nearest the mean
# The nearest net gives the delay from a net to the pin. The eight nets whose own arrival
# leaves that delay before the mean, nearest first, are then tried in turn. A try is charged
# with its distance from the registers' mean and with what it adds to their spread, since a
# buffer's load and wire hold back every register below its net.
proc register_spread {} {
    set registers [dict get [clock_pin_arrivals slow] registers]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [expr {$high - $low}]
}
proc trial {iterm net pin} {
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $pin slow]
    lassign [register_spread] mean spread
    $iterm disconnect
    return [list $arrival $mean $spread]
}
lassign [register_spread] mean spread
dict for {name input} $inputs {
    lassign $input iterm x y
    set pin [get_pins $name/clk]
    set ranked [lsort -real -index 0 [lmap entry $net_arrivals {
        lassign $entry net arrival
        lassign [driver_location $net] driver_x driver_y
        list [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}] $net $arrival
    }]]
    lassign [lindex $ranked 0] distance net arrival
    set delay [expr {[lindex [trial $iterm $net $pin] 0] - $arrival}]
    set wanted [expr {$mean - $delay}]
    set candidates [lrange [lsort -real -index 0 [lmap entry $ranked {
        lassign $entry distance net arrival
        list [expr {abs($arrival - $wanted) + 0.5 * $distance}] $net
    }]] 0 7]
    set best ""
    foreach candidate $candidates {
        set net [lindex $candidate 1]
        lassign [trial $iterm $net $pin] arrival new_mean new_spread
        if {$arrival eq ""} continue
        set cost [expr {abs($arrival - $new_mean) + max(0.0, $new_spread - $spread)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_figures [list [expr {$arrival - $new_mean}] $new_mean $new_spread]
        }
    }
    if {$best eq ""} { utl::error FLW 852 "clock: no net of the register tree times $name" }
    $iterm connect $best
    lassign $best_figures offset mean spread
    puts [format "clock: %s on %s, %+.1f ps from the registers' mean at SS, registers spread over %.1f ps" \
        $name [$best getName] $offset $spread]
}
global_connect

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Record the tree with the macros, before repair
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.rpt
source $::env(CLOCK_REPORT_TCL)

# Keep the buffer at every signal port through the repairs
# Setup repair can rebuild a port's buffer into the logic behind it (sweep_number[2] lost
# its buffer so), and every port that switches must keep one.
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "clock: $kept port buffers kept through repair"

# Repair setup and hold against both corners, then legalize
repair_timing_helper
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
