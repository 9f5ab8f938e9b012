# Top scan chains

# The top's own chains are scan_in[32] to scan_in[39] and scan_out[32] to scan_out[39]; the
# partitions' chains pass through the top on the lower 32 bits.
set block [ord::get_db_block]
set db [ord::get_db]
set first_chain 32
set chains 8

# Stitch after the timing-driven global placement
# Chains stitched on an earlier placement without timing tie the flops to that placement's
# order through 10,000 scan nets, and the timing-driven placement then kept its faults.

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Remove nets that drive nothing any more, with the ties and buffers that drove them
# Nets go by name, since one can turn up twice after its driver's removal.
proc sweep_dead {block nets} {
    set names [lsort -unique [lmap net $nets {$net getName}]]
    while {[llength $names]} {
        set next {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set drivers {}
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
            }
            if {$loads} continue
            foreach inst $drivers {
                foreach iterm [$inst getITerms] {
                    set input [$iterm getNet]
                    if {[$iterm isInputSignal] && $input ne "NULL"} { lappend next [$input getName] }
                }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $net
        }
        set names [lsort -unique $next]
    }
}

# Cut the flops into columns of equal count, west to east
# Each chain climbs the west half of its column and comes back down the east half, so that
# it starts and ends near the south edge, where its pins are.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
    lappend order [lmap flop [concat $up $down] {lindex $flop 2}]
}

# Stitch each chain from scan_in to scan_out
# SDFH has only the QN output, so every flop inverts what it shifts. A chain of odd length
# ends in an inverter, so that each chain passes its scan_in bits to scan_out unchanged.
set inverter [$db findMaster INVx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# chain length output_inverter first_flop last_flop"
set dead {}
set chain $first_chain
foreach flops $order {
    set previous [port_net $block "scan_in\[$chain\]"]
    set index 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN "scan_chain${chain}_[incr index]"]
    }
    set last [lindex $flops end]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        lappend dead $old
    }
    set inverted [expr {[llength $flops] % 2}]
    if {$inverted} {
        set cell [odb::dbInst_create $block $inverter "scan_out_inverter$chain"]
        [$cell findITerm A] connect $previous
        set previous [output_net $block $cell Y "scan_out_inverted$chain"]
        $cell setLocation {*}[$last getLocation]
        $cell setPlacementStatus PLACED
    }
    $output connect $previous
    puts $report [format "%d %d %s %s %s" $chain [llength $flops] [expr {$inverted ? "yes" : "no"}] \
        [[lindex $flops 0] getName] [$last getName]]
    incr chain
}
sweep_dead $block [lsort -unique $dead]

# List each chain's flops in shift order
set chain $first_chain
foreach flops $order {
    puts $report "\n# chain $chain"
    foreach inst $flops { puts $report [$inst getName] }
    incr chain
}
close $report
puts "scan: $chains chains stitched over $total flops"

# Split a list of {x y iterm} into groups of at most limit, halving the longer side
proc split_group {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $points] / 2}]
    concat [split_group [lrange $points 0 [expr {$half - 1}]] $limit] \
        [split_group [lrange $points $half end] $limit]
}

# Build the scan_en buffer tree by location
# The leaves take 32 SE pins each and every higher level 8 buffers, up to one root at the
# port. The partitions' scan_en pins stay on the port's net. A net never takes its driver's
# name, which Verilator refuses in the written netlist.
set sinks {}
set dead {}
set root [port_net $block scan_en]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $root} { lappend dead $net }
    $iterm disconnect
    lappend sinks [list {*}[centre $inst] $iterm]
}
set buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set limit 32
set level 0
set tree {}
while {1} {
    set next {}
    foreach group [split_group $sinks $limit] {
        set name "scan_en_tree_${level}_[llength $tree]"
        set cell [odb::dbInst_create $block $buffer $name]
        lappend tree $name
        set net [output_net $block $cell Y "${name}_out"]
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $cell setPlacementStatus PLACED
        foreach point $group { [lindex $point 2] connect $net }
        lappend next [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [$cell findITerm A]]
    }
    if {[llength $next] == 1} {
        [lindex $next 0 2] connect $root
        break
    }
    set sinks $next
    set limit 8
    incr level
}
sweep_dead $block [lsort -unique $dead]
puts "scan: scan_en tree of [llength $tree] buffers in [expr {$level + 1}] levels"

# Keep the tree through repair
set_dont_touch [get_cells scan_en_tree_*]
