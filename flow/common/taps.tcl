# Well taps

# Cut the rows around the macros and place end caps and taps
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Give every row a tap
# Short rows beside macros can come out of the tap placement without one, so put a tap at
# each end of such a row.
set block [ord::get_db_block]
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
