# Bank partition macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set channel 10.0

# Find the macros by master and instance name
set data {}
set tags {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64" && [regexp {u_ram_h(\d)_s(\d)} $name -> half slice]} {
        dict set data $slice $half $inst
    } elseif {$master eq "fakeram_32x46" && [regexp {u_ram_way(\d)} $name -> way]} {
        dict set tags $way $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 811 "macros: $name ($master) has no place in the floorplan"
    }
}
if {[dict size $data] != 4 || [dict size $tags] != 4} {
    utl::error FLW 812 "macros: expected four data slices and four tag ways"
}

# Put a macro's edge on a row and its pins on M4 tracks: the first pin's centre is 0.060 um up
proc on_track {y core_ly} {
    set rows [expr {int(floor(($y - $core_ly) / 0.27 + 1e-6))}]
    while {1} {
        set candidate [expr {$core_ly + $rows * 0.27}]
        set track [expr {($candidate + 0.060 - 0.012) / 0.048}]
        if {abs($track - round($track)) < 1e-6} { return $candidate }
        incr rows -1
    }
}

proc snap {x} {
    expr {0.054 * ceil($x / 0.054 - 1e-6)}
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Place the data row along the north edge
# Each slice is a pair: half 0 mirrored, a 10 um channel its pins face, half 1 as drawn.
# Past a 2 um halo at each end, the room left over goes equally to the ends of the row and
# between the pairs.
set data_master [[dict get $data 0 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set pair_width [expr {2 * $data_width + $channel}]
set halo 2.0
set spare [expr {($core_ux - $core_lx) - 4 * $pair_width - 2 * $halo}]
set gap [expr {$spare / 5.0}]
set data_y [on_track [expr {$core_uy - $data_height}] $core_ly]
for {set slice 0} {$slice < 4} {incr slice} {
    set x [snap [expr {$core_lx + $halo + $gap + $slice * ($pair_width + $gap)}]]
    place_fixed [dict get $data $slice 0] $x $data_y MY
    place_fixed [dict get $data $slice 1] [snap [expr {$x + $data_width + $channel}]] $data_y R0
}

# Place the tag macros in the middle of the logic band
# Ways 0 and 1 stand mirrored west of a 10 um channel, ways 2 and 3 east of it, so all
# four pin edges face the compare logic in the channel.
set tag_master [[dict get $tags 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set band_middle [expr {($core_ly + $data_y - 2.0) / 2}]

# Stack them at a multiple of 2.16 um, the common step of rows and M4 tracks, with at least
# 3.5 um between the two macros of a column
# Over a tag macro only M5 and M6 are free, so the wires that cross the cluster from west to
# east run on M6 or in the gap between the stacked macros on M2 and M4. With the least
# pitch (a 1.76 um gap) global routing overflowed there.
set stack_pitch [expr {2.16 * ceil(($tag_height + 3.5) / 2.16)}]
set tag_y [on_track [expr {$band_middle - ($stack_pitch + $tag_height) / 2}] $core_ly]
set middle [expr {($core_lx + $core_ux) / 2}]
set west_x [snap [expr {$middle - $channel / 2 - $tag_width}]]
set east_x [snap [expr {$west_x + $tag_width + $channel}]]
place_fixed [dict get $tags 0] $west_x [expr {$tag_y + $stack_pitch}] MY
place_fixed [dict get $tags 1] $west_x $tag_y MY
place_fixed [dict get $tags 2] $east_x [expr {$tag_y + $stack_pitch}] R0
place_fixed [dict get $tags 3] $east_x $tag_y R0

# Report the placement
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "macros: %-32s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
