# Scan flop swap

# Replace every DFFHQN flop with its SDFH twin of the same drive and Vt
# The twin has the extra pins SE and SI, so each flop is rebuilt under its own name
# rather than swapped in place. SE goes to scan_en now; SI is joined when the chains are
# stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
    }
}

foreach flop $flops {
    lassign $flop inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { utl::error FLW 831 "scan: no master $twin_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
}

# Confirm that no flop without a scan twin is left
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr left
        puts "scan: [$inst getName] ($master) has no scan twin"
    }
}
if {$left} { utl::error FLW 832 "scan: $left flops or latches could not be swapped" }
puts "scan: [llength $flops] flops swapped to SDFH"

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
