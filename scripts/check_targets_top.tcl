# Top targets beside sign-off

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

# Read the final DEF named by CHECK_DEF, with the partition's LEF from BANK_LEF
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $kit/lef/fakeregfile_64x64.lef
read_lef $::env(BANK_LEF)
read_def $::env(CHECK_DEF)
puts "targets: checking $::env(CHECK_DEF)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period 952.0

# Check the strip's aspect, 5:1 to 6:1
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {$aspect < 5.0 || $aspect > 6.0}] [format "%.3f x %.3f um, %.2f:1 (5:1 to 6:1)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# Check the channels between neighboring partitions, at most 12 um
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l1d_bank"} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
if {[llength $banks] != 4} {
    verdict channels 1 "[llength $banks] partitions in the layout, not 4"
} else {
    set banks [lsort -integer -index 0 $banks]
    set widths {}
    for {set index 1} {$index < 4} {incr index} {
        lappend widths [expr {([lindex $banks $index 0] - [lindex $banks [expr {$index - 1}] 1]) / double($dbu)}]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    verdict channels [expr {$widest > 12.0 || $narrowest < 0.0}] \
        [format "%s um between neighbors (at most 12 um, no overlap)" [join [lmap width $widths {format %.3f $width}] ", "]]
}

# Check the SLVT share of the standard cell instances, fill, decap and taps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict "SLVT share" [expr {$cells == 0 || $share > 25.0}] [format "%d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $share]

# Check insertion delay, skew and the balance of the partitions and the fill buffer
# The registers' mean arrival at SS stays within 40% of the period (381 ps), since the 5%
# derates take about a tenth of the unshared clock path from every path across the levels.
# Skew among the top's registers, the fill buffer's clock pins and each partition's offset
# (its clk pin arrival plus its view's insertion delay, less the registers' mean) stay
# within 5% of the period (47.6 ps), the window of the port registers.
set text [read_report CLOCK_REPORT]
set window [expr {0.05 * $period}]
foreach corner {slow fast} {
    if {![regexp -line "^$corner +(\\d+) +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-+0-9.\]+) +(\[-+0-9.\]+)$" \
            $text -> registers mean low high skew fill_low fill_high]} {
        verdict "clock $corner" 1 "no line for corner $corner in the clock report"
        continue
    }
    set offsets [regexp -all -inline -line "^$corner +(u_bank\\d)/clk +\[-0-9.\]+ +\[-0-9.\]+ +(\[-+0-9.\]+)$" $text]
    set problems {}
    set partitions [lsort [lmap {all name offset} $offsets {set name}]]
    if {$partitions ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
        lappend problems "partition lines for [expr {[llength $partitions] ? [join $partitions ", "] : "none"}], not u_bank0 to u_bank3"
    }
    if {$corner eq "slow" && $mean > 0.4 * $period} { lappend problems [format "insertion delay %.1f ps" $mean] }
    if {$skew > $window} { lappend problems [format "skew %.1f ps" $skew] }
    if {abs($fill_low) > $window || abs($fill_high) > $window} {
        lappend problems [format "fill buffer clock pins %+.1f to %+.1f ps from the mean" $fill_low $fill_high]
    }
    set partition_offsets [lmap {all name offset} $offsets {set offset}]
    foreach offset $partition_offsets {
        if {abs($offset) > $window} {
            lappend problems [format "partition offsets %s ps" [join $partition_offsets ", "]]
            break
        }
    }
    verdict "clock $corner" [llength $problems] [expr {[llength $problems] ? [join $problems "; "] : \
        [format "insertion delay %.1f ps, skew %.1f ps over %d registers, fill buffer %+.1f to %+.1f ps, partitions %s ps" \
        $mean $skew $registers $fill_low $fill_high [join $partition_offsets ", "]]}]
}

if {$failures} {
    puts "targets: $failures checks failed"
    exit 1
}
puts "targets: all checks passed"
