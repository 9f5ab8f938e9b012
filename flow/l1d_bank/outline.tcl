# Bank partition outline

# The partition is 93 um tall; its width follows from the utilization target.
set die_height 93.0
set margin $::env(CORE_MARGIN)
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas, counting each flop as its scan twin
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_extra [expr {$scan_extra + $twin_area - $area}]
    }
}

# Estimate the taps: two end caps a row and one tap every twice the tap distance
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height 0.27
set tap_distance 25.0
set rows [expr {int(($die_height - 2 * $margin) / $row_height)}]
set tap_fixed [expr {$rows * 2 * $tap_area}]
set tap_per_um [expr {$rows * $tap_area / (2 * $tap_distance)}]

# Solve (cells + scan + macros + taps) = target x core area for the core width
set core_height [expr {$rows * $row_height}]
set used [expr {$cell_area + $scan_extra + $macro_area + $tap_fixed}]
set core_width [expr {$used / ($target * $core_height - $tap_per_um)}]

# Keep the data macro row inside the core: four pairs of two 256x64 macros with a 10 um
# channel, a 2 um halo at each end, and at least 1 um in each of the five gaps that the
# macro placement shares out (both ends and between the pairs)
# Pairs that nearly abut leave their M4 edge shapes within spacing of each other.
set data_macro [$db findMaster fakeram_256x64]
set data_width [expr {double([$data_macro getWidth]) / $dbu}]
set row_width [expr {4 * (2 * $data_width + 10.0)}]
set narrowest [expr {$row_width + 2 * 2.0 + 5 * 1.0}]
set width_source utilization
if {$core_width < $narrowest} {
    set core_width $narrowest
    set width_source "data macro row"
}

# Snap the die to 0.432 um, a common multiple of the site and the M1 to M5 pitches
set grid 0.432
set die_width [expr {$grid * ceil(($core_width + 2 * $margin) / $grid)}]
set core_ux [expr {$die_width - $margin}]
set core_uy [expr {$margin + $core_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
unset ::env(CORE_UTILIZATION)

# Write the figures down
set core_area [expr {($core_ux - $margin) * $core_height}]
set taps [expr {$tap_fixed + $tap_per_um * ($core_ux - $margin)}]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "cell area (synthesis)    %9.1f um2" $cell_area]
puts $report [format "scan flop growth         %9.1f um2" $scan_extra]
puts $report [format "macro area               %9.1f um2" $macro_area]
puts $report [format "tap area (estimate)      %9.1f um2" $taps]
puts $report [format "utilization target       %9.1f %%" [expr {100 * $target}]]
puts $report [format "narrowest core width     %9.3f um (data macro row)" $narrowest]
puts $report [format "core width               %9.3f um (set by %s)" [expr {$core_ux - $margin}] $width_source]
puts $report [format "die                      %s" $::env(DIE_AREA)]
puts $report [format "core                     %s" $::env(CORE_AREA)]
puts $report [format "expected utilization     %9.1f %%" \
    [expr {100 * ($cell_area + $scan_extra + $macro_area + $taps) / $core_area}]]
close $report
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA) (width set by $width_source)"
