# Top scan chains by clock leaf

# The top's own chains are scan_in[32] to scan_in[39] and scan_out[32] to scan_out[39]; the
# partitions' chains pass through the top on the lower 32 bits and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set first_chain 32
set chains 8
set chain_report $::env(REPORTS_DIR)/scan_chains.rpt
set placed_report $::env(REPORTS_DIR)/scan_chains_placed.rpt

# Read a stitching report into a list of flop names for each chain
proc read_scan_report {file first chains} {
    if {![file readable $file]} { utl::error FLW 871 "scan: no stitching report $file" }
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set table {}
    set sections {}
    set chain ""
    set position 0
    foreach line $lines {
        incr position
        if {$line eq ""} break
        if {![string match "#*" $line]} { lappend table [split $line " "] }
    }
    foreach line [lrange $lines $position end] {
        if {[regexp {^# chain (\d+)$} $line -> chain]} {
            dict set sections $chain {}
        } elseif {$line ne "" && $chain ne ""} {
            dict lappend sections $chain $line
        }
    }
    if {[llength $table] != $chains || [dict size $sections] != $chains} {
        utl::error FLW 872 "scan: $file lists [llength $table] chains in its table and\
            [dict size $sections] in sections, not $chains"
    }
    set result {}
    foreach row $table {
        lassign $row chain length inverter first_flop last_flop
        set expected [expr {$first + [llength $result]}]
        set flops {}
        if {[dict exists $sections $chain]} { set flops [dict get $sections $chain] }
        if {$chain ne $expected || ![string is digit -strict $length] || $length != [llength $flops] ||
                $inverter ne ($length % 2 ? "yes" : "no") ||
                $first_flop ne [lindex $flops 0] || $last_flop ne [lindex $flops end]} {
            utl::error FLW 872 "scan: $file disagrees with itself on chain $expected: table\
                \"[join $row]\", [llength $flops] flops listed"
        }
        lappend result $flops
    }
    return $result
}

# Follow a net back through buffers and inverters to a flop or an input port
# The result is {kind name inversions}, kind being flop, port or what stopped the search.
proc scan_source {net} {
    set inversions 0
    for {set step 0} {$step < 100} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [list "undriven net" [$net getName] $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop [$inst getName] $inversions] }
        if {![regexp {^(BUF|HB\d|INV|CKINV)} $master]} { return [list $master [$inst getName] $inversions] }
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [list "open input" [$inst getName] $inversions] }
    }
    return [list "chain of buffers" [$net getName] $inversions]
}

# Walk the top's chains in the netlist, from each scan_in pin to its scan_out pin
# Every flop must take its SI from a flop or the chain's own scan_in pin, with an even number
# of inverters between, and sit on exactly one chain.
proc walk_scan_chains {block flops first chains} {
    set ports {}
    for {set chain $first} {$chain < $first + $chains} {incr chain} { lappend ports "scan_in\[$chain\]" }
    set next {}
    foreach name $flops {
        set net [[[$block findInst $name] findITerm SI] getNet]
        if {$net eq "NULL"} { utl::error FLW 873 "scan: $name is left unstitched, its SI is open" }
        lassign [scan_source $net] kind source inversions
        if {$kind ni {flop port} || ($kind eq "port" && $source ni $ports)} {
            utl::error FLW 873 "scan: the SI of $name comes from $kind $source"
        }
        if {$inversions % 2} {
            utl::error FLW 873 "scan: the SI of $name comes from $source through $inversions inverters"
        }
        if {[dict exists $next $source]} {
            utl::error FLW 873 "scan: $source feeds both [dict get $next $source] and $name"
        }
        dict set next $source $name
    }
    set result {}
    set count 0
    foreach port $ports {
        set output [string map {scan_in scan_out} $port]
        set net [[$block findBTerm $output] getNet]
        if {$net eq "NULL"} { utl::error FLW 874 "scan: $output is open" }
        lassign [scan_source $net] kind last inversions
        if {$kind ne "flop"} { utl::error FLW 874 "scan: $output comes from $kind $last" }
        set walk {}
        set source $port
        while {$source ne $last && [dict exists $next $source]} {
            set source [dict get $next $source]
            lappend walk $source
        }
        if {$source ne $last} {
            utl::error FLW 874 "scan: the chain from $port ends at $source after [llength $walk] flops\
                and does not reach $output, which comes from $last"
        }
        if {([llength $walk] + $inversions) % 2} {
            utl::error FLW 874 "scan: the chain from $port to $output inverts its data"
        }
        lappend result $walk
        incr count [llength $walk]
    }
    if {$count != [llength $flops]} {
        utl::error FLW 873 "scan: the chains take $count of the [llength $flops] scan flops"
    }
    return $result
}

# Count the hops whose two flops hang on different clock nets
proc leaf_hops {walks leaf} {
    set hops 0
    foreach walk $walks {
        foreach from [lrange $walk 0 end-1] to [lrange $walk 1 end] {
            if {[dict get $leaf $from] ne [dict get $leaf $to]} { incr hops }
        }
    }
    return $hops
}

# Cut leaves {x y size net} into parts of about equal flop count, in their order
# A leaf goes to the part in which its middle flop falls.
proc cut_leaves {centres parts} {
    set total [tcl::mathop::+ 0 {*}[lmap centre $centres {lindex $centre 2}]]
    set result [lrepeat $parts {}]
    set count 0
    foreach centre $centres {
        set size [lindex $centre 2]
        set part [expr {min($parts - 1, int(($count + $size / 2.0) * $parts / $total))}]
        lset result $part end+1 $centre
        incr count $size
    }
    return $result
}

# Collect the top's scan flops and check their count against the report
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set total [llength $flops]
set reported [read_scan_report $chain_report $first_chain $chains]
set reported_count [llength [concat {*}$reported]]
if {$reported_count != $total} {
    utl::error FLW 875 "scan: $chain_report lists $reported_count flops, the netlist has $total scan flops"
}

# Read the chains from the netlist and match them to a stitching report
# When the clock tree stage runs again, the netlist holds the placement's chains and the
# report those of the last run; the placement's report is kept for that under another name.
set placed [walk_scan_chains $block $flops $first_chain $chains]
if {$placed eq $reported} {
    file copy -force $chain_report $placed_report
} elseif {![file readable $placed_report] || [read_scan_report $placed_report $first_chain $chains] ne $placed} {
    set chain 0
    while {$chain < $chains - 1 && [lindex $placed $chain] eq [lindex $reported $chain]} { incr chain }
    utl::error FLW 875 "scan: chain [expr {$first_chain + $chain}] in the netlist runs\
        [llength [lindex $placed $chain]] flops from [lindex $placed $chain 0], $chain_report lists\
        [llength [lindex $reported $chain]] from [lindex $reported $chain 0]"
}
puts "scan: $chains chains of $total flops read, stitched as in $placed_report"

# Group the flops by the clock net at their CLK pins
set leaf {}
set leaves {}
foreach name $flops {
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { utl::error FLW 876 "scan: $name has no clock" }
    set box [$inst getBBox]
    dict set leaf $name [$net getName]
    dict lappend leaves [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $name]
}
set hops_before [leaf_hops $placed $leaf]
puts "scan: [dict size $leaves] clock leaves, $hops_before of [expr {$total - $chains}] hops change leaf"

# Find the middle of the chains' pins
set pin_x 0
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    }
}
set pin_x [expr {$pin_x / (2 * $chains)}]

# Find each leaf's centre and size
set centres {}
dict for {net members} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend centres [list $x $y [llength $members] $net]
}

# Split the leaves at the pins, with whole chains on each side
set west_count 0
foreach centre $centres {
    if {[lindex $centre 0] < $pin_x} { incr west_count [lindex $centre 2] }
}
set west_chains [expr {round(double($chains) * $west_count / $total)}]
set columns [cut_leaves [lsort -integer -index 0 $centres] $chains]
set sides [list [concat {*}[lrange $columns 0 $west_chains-1]] [concat {*}[lrange $columns $west_chains end]]]

# Give each chain a band of its side, out from the pins along one half and back along the other
# The west bands follow each other north to south and the east bands south to north, so
# that every chain starts and ends by the pins and the two sides meet at the south edge.
set order {}
set x $pin_x
set y [[$block getCoreArea] yMin]
foreach side $sides count [list $west_chains [expr {$chains - $west_chains}]] \
        out {-decreasing -increasing} back {-increasing -decreasing} {
    if {!$count} continue
    foreach band [cut_leaves [lsort -integer $out -index 1 $side] $count] {
        lassign [cut_leaves [lsort -integer $out -index 1 $band] 2] away home
        foreach centre [concat [lsort -integer $out -index 0 $away] [lsort -integer $back -index 0 $home]] {

            # Take the leaf's flops nearest first, from where the last leaf ended
            set left [dict get $leaves [lindex $centre 3]]
            while {[llength $left]} {
                set best 0
                set best_distance Inf
                set index 0
                foreach member $left {
                    set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                lassign [lindex $left $best] x y name
                lappend order $name
                set left [lreplace $left $best $best]
            }
        }
    }
}

# Cut the order into chains of equal length
set stitched {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend stitched [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
}
puts "scan: $west_chains chains west and [expr {$chains - $west_chains}] east of the pins at\
    [format %.1f [expr {double($pin_x) / [$block getDbUnitsPerMicron]}]] um,\
    [leaf_hops $stitched $leaf] hops change leaf in the new order"

# Find where each flop's QN net fed its old successor
# Repair may have hung the old successor on a branch of the QN net, off the critical loads.
# The new successor takes that branch when its driver lies nearer than the flop, and never a
# delay cell, a cell that served the chain alone or a branch of the wrong polarity.
set following {}
foreach walk $stitched {
    foreach name [lrange $walk 0 end-1] successor [lrange $walk 1 end] { dict set following $name $successor }
}
set taps {}
foreach walk $placed {
    foreach name [lrange $walk 0 end-1] successor [lrange $walk 1 end] {
        set load [[$block findInst $successor] findITerm SI]
        set net [$load getNet]
        set inversions 0
        while {1} {
            set driver NULL
            set others [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {$iterm ne $load} {
                    incr others
                }
            }
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master] ||
                    ($others && $inversions % 2 == 0 && ![string match HB* $master])} break
            if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
            set load [$driver findITerm A]
            set net [$load getNet]
        }
        if {[string match SDFH* $master] || ![dict exists $following $name]} continue
        lassign [[$block findInst [dict get $following $name]] getLocation] x y
        lassign [$driver getLocation] branch_x branch_y
        lassign [[$block findInst $name] getLocation] flop_x flop_y
        if {abs($branch_x - $x) + abs($branch_y - $y) < abs($flop_x - $x) + abs($flop_y - $y)} {
            dict set taps $name [$net getName]
        }
    }
}
puts "scan: [dict size $taps] successors take a branch of the QN net"

# Free the scan_out pins
set dead {}
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    lappend dead [[$output getNet] getName]
    $output disconnect
}

# Connect each SI to the flop before it, or to the chain's scan_in pin
set chain $first_chain
foreach walk $stitched {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $walk {
        set inst [$block findInst $name]
        set iterm [$inst findITerm SI]
        lappend dead [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {[dict exists $taps $name]} { set previous [$block findNet [dict get $taps $name]] }
    }
    incr chain
}

# Remove the buffers, inverters and ties left driving nothing, with their nets
# Nets go by name, since one can turn up twice after its driver's removal. A net that a flop
# drives stays, as the new last flops' nets do until their pins are connected.
set names [lsort -unique $dead]
set removed {}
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
        set kept [lmap inst $drivers {
            if {[regexp {^(BUF|HB\d|INV|CKINV|TIE)} [[$inst getMaster] getName]]} continue
            set inst
        }]
        if {$loads || [llength $kept]} continue
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} { lappend next [$input getName] }
            }
            dict incr removed [regsub {x.*} [[$inst getMaster] getName] ""]
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
    set names [lsort -unique $next]
}
puts "scan: [tcl::mathop::+ 0 {*}[dict values $removed]] cells removed from the old chains ($removed)"

# End each chain at its scan_out pin
# SDFH has only the QN output, so every flop inverts what it shifts. A chain of odd length
# ends in an inverter, so that each chain passes its scan_in bits to scan_out unchanged, and
# a chain of even length in a buffer, so that no flop drives its pin straight. Both are kept
# through the repairs, so they are sized for the shift mode's 10 fF and 0.32 ns slew limit,
# which INVx1 missed at 0.38 ns (run 13).
set inverter [$db findMaster INVx3_ASAP7_75t_R]
set buffer [$db findMaster BUFx3_ASAP7_75t_R]
set chain $first_chain
foreach walk $stitched {
    set last [$block findInst [lindex $walk end]]
    set previous [[$last findITerm QN] getNet]
    if {[llength $walk] % 2} {
        set master $inverter
        set name "scan_out_inverter$chain"
        set net_name "scan_out_inverted$chain"
    } else {
        set master $buffer
        set name "scan_out_buffer$chain"
        set net_name "scan_out_buffered$chain"
    }
    # Take a new name where placement's repair kept the old end cell or its net in the logic
    # Repair can reuse the old inverter for the last flop's Q, as it did on run 17.
    set suffix ""
    while {[$block findInst "$name$suffix"] ne "NULL" || [$block findNet "$net_name$suffix"] ne "NULL"} {
        append suffix "_end"
    }
    if {$suffix ne ""} {
        puts "scan: $name or its net is still in the logic, the chain ends in $name$suffix"
    }
    set name "$name$suffix"
    set net_name "$net_name$suffix"
    set cell [odb::dbInst_create $block $master $name]
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block $net_name]
    [$cell findITerm Y] connect $previous
    $cell setLocation {*}[$last getLocation]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    incr chain
}

# Check the new chains in the netlist
set walks [walk_scan_chains $block $flops $first_chain $chains]
if {$walks ne $stitched} {
    utl::error FLW 878 "scan: the chains in the netlist differ from the order they were stitched in"
}
puts "scan: hops that change leaf, $hops_before before, [leaf_hops $walks $leaf] after"

# Write the stitching report
set report [open $chain_report w]
puts $report "# chain length output_inverter first_flop last_flop"
set chain $first_chain
foreach walk $walks {
    puts $report [format "%d %d %s %s %s" $chain [llength $walk] [expr {[llength $walk] % 2 ? "yes" : "no"}] \
        [lindex $walk 0] [lindex $walk end]]
    incr chain
}
set chain $first_chain
foreach walk $walks {
    puts $report "\n# chain $chain"
    foreach name $walk { puts $report $name }
    incr chain
}
close $report
puts "scan: $chains chains written, lengths [lmap walk $walks {llength $walk}], in $chain_report"
