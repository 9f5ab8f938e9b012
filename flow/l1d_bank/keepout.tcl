# Bank partition placement blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Block the gaps beside the data macros, leaving only each channel's mouth open
# Logic higher up in a channel would crowd the pin escapes of both macros, so only the
# lowest 8 um of each channel takes cells, for the depth mux. The narrow gaps between
# pairs and at the west end of the row take none.
set mouth [expr {round(8.0 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [$inst getName]]
}
set boxes [lsort -integer -index 0 $boxes]
set row_bottom [lindex $boxes 0 1]
set count 0
set previous_x $core_lx
foreach box $boxes {
    lassign $box lx ly ux name
    if {$lx > $previous_x} {
        set channel [regexp {_h1_} $name]
        set bottom [expr {$channel ? $ly + $mouth : $ly}]
        odb::dbBlockage_create $block $previous_x $bottom $lx $core_uy
        incr count
    }
    set previous_x $ux
}

# Close the strip between the last macro and the east edge
if {$previous_x < $core_ux} {
    odb::dbBlockage_create $block $previous_x $row_bottom $core_ux $core_uy
    incr count
}
puts "keepout: $count placement blockages beside the data macros"

write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def
