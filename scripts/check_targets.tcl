# Bank partition targets beside sign-off

set failures 0
proc verdict {name failed detail} {
    global failures
    if {$failed} {
        incr failures
        puts "targets: FAIL $name: $detail"
    } else {
        puts "targets: pass $name: $detail"
    }
}

proc read_report {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        return ""
    }
    set file [open $::env($variable)]
    set text [read $file]
    close $file
    return $text
}

# Read the final DEF named by CHECK_DEF
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram_32x46.lef
read_def $::env(CHECK_DEF)
puts "targets: checking $::env(CHECK_DEF)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Count cells, taps and macros, leaving out fill and decap cells
set area 0.0
set row_width 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$name eq "fakeram_256x64"} {
        set row_width [expr {$row_width + double([$master getWidth]) / $dbu}]
    }
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}

# Check utilization: 54%, or less where the data macro row sets the core's width
# The narrowest core is the row of eight data macros, four 10 um channels, 2 um end halos
# and five 1 um gaps.
set core_width [expr {double([$core dx]) / $dbu}]
set core_area [expr {$core_width * [$core dy] / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
set narrowest [expr {$row_width + 4 * 10.0 + 2 * 2.0 + 5 * 1.0}]
if {abs($utilization - 54.0) <= 2.0} {
    verdict utilization 0 [format "%.1f%% (54%% within 2 points)" $utilization]
} else {
    set failed [expr {$utilization > 54.0 || $core_width > $narrowest + 0.5 || $row_width == 0}]
    verdict utilization $failed [format "%.1f%%, core %.2f um wide against the data row's %.2f um" \
        $utilization $core_width $narrowest]
}

# Check the SLVT share of the standard cell instances
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict "SLVT share" [expr {$share > 25.0}] [format "%d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $share]

# Check insertion delay and skew from the clock report of the routed partition
# Insertion delay at SS stays within a quarter of the period (238 ps), since the top's
# port registers must be brought to the partition's mean arrival. Skew and every macro
# clock pin stay within 30 ps, the window of the port registers around their mean.
set text [read_report CLOCK_REPORT]
foreach corner {slow fast} {
    if {![regexp -line "^$corner +(\\d+) +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-+0-9.\]+) +(\[-+0-9.\]+)$" \
            $text -> registers mean low high skew macro_low macro_high]} {
        verdict "clock $corner" 1 "no line for corner $corner in the clock report"
        continue
    }
    set problems {}
    if {$corner eq "slow" && $mean > 238.0} { lappend problems [format "insertion delay %.1f ps" $mean] }
    if {$skew > 30.0} { lappend problems [format "skew %.1f ps" $skew] }
    if {abs($macro_low) > 30.0 || abs($macro_high) > 30.0} {
        lappend problems [format "macro clock pins %+.1f to %+.1f ps from the mean" $macro_low $macro_high]
    }
    verdict "clock $corner" [llength $problems] [expr {[llength $problems] ? [join $problems "; "] : \
        [format "insertion delay %.1f ps, skew %.1f ps over %d registers, macros %+.1f to %+.1f ps" \
        $mean $skew $registers $macro_low $macro_high]}]
}

if {$failures} {
    puts "targets: $failures checks failed"
    exit 1
}
puts "targets: all checks passed"
