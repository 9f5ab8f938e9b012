# Well taps

# Cut the rows under hard placement blockages
# The tap placement takes no notice of blockages, and a tap or end cap left under one fails
# the legalizer's check. A row piece narrower than 1 um is dropped.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered {}
    foreach area $blocked {
        lassign $area lx ly ux uy
        if {$ly < [$box yMax] && $uy > [$box yMin] && $lx < [$box xMax] && $ux > [$box xMin]} {
            lappend covered [list $lx $ux]
        }
    }
    if {![llength $covered]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set pieces {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span lx ux
        if {$lx > $start} { lappend pieces [list $start $lx] }
        set start [expr {max($start, $ux)}]
    }
    if {$start < [$box xMax]} { lappend pieces [list $start [$box xMax]] }
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    incr cut
    set index 0
    foreach piece $pieces {
        lassign $piece lx ux
        set first [expr {int(ceil(double($lx - $origin_x) / $site_width))}]
        set last [expr {int(floor(double($ux - $origin_x) / $site_width))}]
        set sites [expr {$last - $first}]
        if {$sites * $site_width < $dbu} continue
        odb::dbRow_create $block ${name}_[incr index] $site [expr {$origin_x + $first * $site_width}] $y \
            $orient $direction $sites $site_width
    }
}
puts "taps: $cut rows cut under [llength $blocked] placement blockages"

# Cut the rows around the macros and place end caps and taps
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Give every row a tap
# Short rows beside macros can come out of the tap placement without one, so put a tap at
# each end of such a row.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin] [$box xMax]]
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach tap $tapped {
        lassign $tap lx ly ux
        if {$ly == [$box yMin] && $lx >= [$box xMin] && $ux <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {$found} continue
    set tap_width [$tap_master getWidth]
    foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
        set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
puts "taps: $added taps added in rows that had none"

write_def $::env(RESULTS_DIR)/2_3_floorplan_tapcell.def
