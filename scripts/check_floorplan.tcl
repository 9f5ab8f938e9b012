# Bank partition floorplan check

# Read the placed DEF named by CHECK_DEF
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram_32x46.lef
read_def $::env(CHECK_DEF)
puts "floorplan: checking $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Take the core from the die and the rows
# A DEF holds no core box, and the rows are cut under macros and blockages, so the core is
# the die less the margin of the lowest and leftmost rows, in whole rows.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin_x [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
set margin_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set margin_x [expr {$margin_x - [$die xMin]}]
set margin_y [expr {$margin_y - [$die yMin]}]
set core_height [expr {(([$die dy] - 2 * $margin_y) / $row_height) * $row_height}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin_x}] [expr {[$die yMin] + $margin_y}] \
    [expr {[$die xMax] - $margin_x}] [expr {[$die yMin] + $margin_y + $core_height}]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc verdict {name failed detail} {
    global failures
    if {$failed} {
        incr failures
        puts "floorplan: FAIL $name: $detail"
    } else {
        puts "floorplan: pass $name: $detail"
    }
}

# Check the partition height
set height [um [$die dy]]
verdict "height" [expr {abs($height - 93.0) > 0.0005}] [format "%.3f um (93 um)" $height]

# Check utilization of cells, taps and macros over the core
# Below 54% the core may be no wider than the data macro row with its 2 um end halos and
# 1 um gaps.
set area 0.0
set row_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "fakeram_256x64"} {
        set row_width [expr {$row_width + [um [$master getWidth]]}]
    }
}
set narrowest [expr {$row_width + 4 * 10.0 + 2 * 2.0 + 5 * 1.0}]
set core_width [um [$core dx]]
set utilization [expr {100 * $area / ($core_width * [um [$core dy]])}]
if {abs($utilization - 54.0) <= 2.0} {
    set detail [format "%.1f%% (54%% within 2 points)" $utilization]
    set failed 0
} else {
    set failed [expr {$utilization > 54.0 || $core_width > $narrowest + 0.5}]
    set detail [format "%.1f%%, core %.2f um wide against the data row's %.2f um" $utilization $core_width $narrowest]
}
verdict "utilization" $failed $detail

# Sort the macros into the data row and the tag cluster
set data {}
set tags {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            if {[regexp {u_ram_h(\d)_s(\d)} $name -> half slice]} { dict set data $slice $half $inst }
        }
        fakeram_32x46 {
            if {[regexp {u_ram_way(\d)} $name -> way]} { dict set tags $way $inst }
        }
    }
}
verdict "macro count" [expr {[dict size $data] != 4 || [dict size $tags] != 4}] \
    "[dict size $data] data slices, [dict size $tags] tag ways"

# Check the data row: one row on the north edge, pairs with a 10 um channel, half 0 mirrored,
# pairs at least 0.9 um apart (1 um less the site snap)
set problems {}
set row_y [[[dict get $data 0 0] getBBox] yMin]
set previous_x [$core xMin]
for {set slice 0} {$slice < 4} {incr slice} {
    set west [dict get $data $slice 0]
    set east [dict get $data $slice 1]
    foreach inst [list $west $east] {
        if {[[$inst getBBox] yMin] != $row_y} { lappend problems "[$inst getName] is off the row" }
    }
    if {[$west getOrient] ne "MY"} { lappend problems "[$west getName] is [$west getOrient], not MY" }
    if {[$east getOrient] ne "R0"} { lappend problems "[$east getName] is [$east getOrient], not R0" }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < 10.0 || $channel > 10.1} { lappend problems [format "slice %d channel is %.3f um" $slice $channel] }
    if {[[$west getBBox] xMin] < $previous_x} { lappend problems "slice $slice is out of order" }
    set gap [um [expr {[[$west getBBox] xMin] - $previous_x}]]
    if {$slice > 0 && $gap < 0.9} { lappend problems [format "slice %d is %.3f um from slice %d" $slice $gap [expr {$slice - 1}]] }
    set previous_x [[$east getBBox] xMax]
}
set top_gap [um [expr {[$core yMax] - [[[dict get $data 0 0] getBBox] yMax]}]]
if {$top_gap > 2.5} { lappend problems [format "the row is %.2f um below the core top" $top_gap] }
verdict "data row" [llength $problems] \
    [expr {[llength $problems] ? [join $problems "; "] : [format "four pairs at y %.3f um, channels of 10 um, %.2f um from the top" [um $row_y] $top_gap]}]

# Check the tag macros: in the middle of the band below the data row, pins facing inward
set problems {}
set band_low [um [$core yMin]]
set band_high [expr {[um $row_y] - 2.0}]
set low 1e9
set high -1e9
set west_edge 1e9
set east_edge -1e9
dict for {way inst} $tags {
    set box [$inst getBBox]
    set low [expr {min($low, [um [$box yMin]])}]
    set high [expr {max($high, [um [$box yMax]])}]
    set west_edge [expr {min($west_edge, [um [$box xMin]])}]
    set east_edge [expr {max($east_edge, [um [$box xMax]])}]
    set want [expr {$way < 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} { lappend problems "way $way is [$inst getOrient], not $want" }
}
set band_middle [expr {($band_low + $band_high) / 2}]
set cluster_middle [expr {($low + $high) / 2}]
set die_middle [expr {[um [$die xMax]] / 2}]
if {$low < $band_low + 2.0 || $high > $band_high} { lappend problems "the cluster leaves the logic band" }
if {abs($cluster_middle - $band_middle) > 0.1 * ($band_high - $band_low)} {
    lappend problems [format "cluster centre %.1f um, band centre %.1f um" $cluster_middle $band_middle]
}
if {abs(($west_edge + $east_edge) / 2 - $die_middle) > 10.0} { lappend problems "the cluster is off the middle" }
verdict "tag macros" [llength $problems] \
    [expr {[llength $problems] ? [join $problems "; "] : [format "y %.1f to %.1f um in a band of %.1f to %.1f um" $low $high $band_low $band_high]}]

# Check the keep-outs: no row within the 2 um halo of a macro, blockages over the channels
set problems {}
set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend keepouts $keep
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $keep 2] && [lindex $keep 0] < [$row_box xMax] &&
            [$row_box yMin] < [lindex $keep 3] && [lindex $keep 1] < [$row_box yMax]} {
            lappend problems "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
for {set slice 0} {$slice < 4} {incr slice} {
    set west [[dict get $data $slice 0] getBBox]
    set east [[dict get $data $slice 1] getBBox]
    set covered 0
    foreach box $blockages {
        lassign $box lx ly ux uy
        if {$lx <= [$west xMax] && $ux >= [$east xMin] && $uy >= [$core yMax] &&
            $ly <= $row_y + round(8.5 * $dbu) && $ly > $row_y} {
            set covered 1
        }
    }
    if {!$covered} { lappend problems "slice $slice channel has no blockage above its mouth" }
}
# Count cells that global placement left in a keep-out
# Placement stops at a small overflow, so a few cells still overlap halos and blockages
# until legalization; more than 2% of the cells points at a keep-out that placement ignores.
set intruders 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area [concat $keepouts $blockages] {
        lassign $area lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            incr intruders
            break
        }
    }
}
set share [expr {100.0 * $intruders / $cells}]
if {$share > 2.0} { lappend problems [format "%d cells (%.1f%%) stand in keep-outs" $intruders $share] }
verdict "keep-outs" [llength $problems] [expr {[llength $problems] ? [join $problems "; "] : \
    [format "%d halos free of rows, four channels blocked above the mouth, %d cells (%.1f%%) in keep-outs before legalization" \
    [llength $keepouts] $intruders $share]}]

# Check the pins: every signal pin on the south edge on M5, clk and rst_n near the middle
set problems {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} { lappend problems "$name is on [[$box getTechLayer] getName]" }
            if {[$box yMin] != [$die yMin]} { lappend problems "$name is off the south edge" }
            if {$name in {clk rst_n}} {
                set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {abs($x - $die_middle) > 0.05 * [um [$die dx]]} {
                    lappend problems [format "%s at %.1f um is far from the middle" $name $x]
                }
            }
        }
    }
}
verdict "pins" [llength $problems] \
    [expr {[llength $problems] ? [join [lrange $problems 0 10] "; "] : "$count signal pins on M5 along the south edge"}]

# Trace the scan chains from scan_in to scan_out
set problems {}
set lengths {}
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend problems "[$inst getName] is a flop without scan" }
}
# Follow a net through buffers and inverters to the scan inputs and ports it reaches
proc stage_ends {net} {
    set ends {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName] $inversions] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend ends [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
                set out [[lindex [lmap other [$inst getITerms] {
                    if {[$other isOutputSignal]} { set other } else continue
                }] 0] getNet]
                lappend queue [list $out [expr {$inversions + ($kind eq "INV")}]]
            }
        }
    }
    return $ends
}

set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chains
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set length 0
    set result ""
    while {$result eq ""} {
        set ends [stage_ends $net]
        set flops_reached [lsearch -all -inline -index 0 $ends flop]
        set out [lsearch -exact -inline -index 1 $ends "scan_out\[$chain\]"]
        if {[llength $out]} {
            set total [expr {$inversions + [lindex $out 2]}]
            set result [expr {$total % 2 ? "inverted" : "plain"}]
        } elseif {[llength $flops_reached] == 1} {
            lassign [lindex $flops_reached 0] kind inst extra
            set inversions [expr {$inversions + $extra + 1}]
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$length > $flops} { set result "a loop" }
        } else {
            set result "a stage with [llength $flops_reached] scan inputs after $length flops"
        }
    }
    if {$result ne "plain"} { lappend problems "chain $chain ends in $result" }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$chains != 8} { lappend problems "$chains chains, not 8" }
if {$longest - $shortest > 1} { lappend problems "chains of $shortest to $longest flops" }
if {[tcl::mathop::+ {*}$lengths] != $flops} { lappend problems "chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops" }
verdict "scan chains" [llength $problems] \
    [expr {[llength $problems] ? [join [lrange $problems 0 10] "; "] : "$chains chains of $shortest to $longest flops, all $flops scan flops, none inverting"}]

# Check the routing layers of the flow's settings and of the layout
set problems {}
set settings [open $::env(FLOW_SETTINGS)]
set text [read $settings]
close $settings
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> layer]} {
        if {$name eq "MAX_CLK_ROUTING_LAYER"} continue
        lappend problems "$name is not set"
        continue
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > $top_level} { lappend problems "$name is $layer" }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend problems "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}
verdict "routing layers" [llength $problems] \
    [expr {[llength $problems] ? [join [lrange $problems 0 10] "; "] : "signals within M1 to M6"}]

if {$failures} {
    puts "floorplan: $failures checks failed"
    exit 1
}
puts "floorplan: all checks passed"
