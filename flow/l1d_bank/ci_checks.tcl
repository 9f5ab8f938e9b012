# Bank partition placement checks

source [file join [file dirname [info script]] .. common libraries.tcl]
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures 0

proc verdict {name failed detail} {
    global failures
    if {$failed} {
        incr failures
        puts "ci: FAIL $name: $detail"
    } else {
        puts "ci: pass $name: $detail"
    }
}

# Read the constraints, noting each pattern that matches nothing
# Every query of the SDC is checked one pattern at a time, since a list of patterns
# can match as a whole while one of them matches nothing.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        set related 0
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter -hsc}} {
                if {$word eq "-of_objects"} { set related 1 }
                lappend options $word [lindex $args [incr i]]
            } elseif {[string index $word 0] eq "-"} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {!$related && "-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::plain_QUERY -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        ::plain_QUERY {*}$args
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
}
verdict "constraints match" [llength $unmatched] \
    [expr {[llength $unmatched] ? [join $unmatched ", "] : "every pattern of the SDC matches"}]

# Look for endpoints that no constraint reaches
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
tee -variable unconstrained -quiet { check_setup -verbose -unconstrained_endpoints }
set lines [lsearch -all -inline -not [split [string trim $unconstrained] "\n"] ""]
verdict "constrained endpoints" [llength $lines] \
    [expr {[llength $lines] ? [join [lrange $lines 0 20] "; "] : "none unconstrained"}]

# Check each macro: placed, inside the core, on the grid and on track, overlapping nothing
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        lappend problems "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend problems "$name is off the site and row grid"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[lsearch -exact -integer $m4_tracks $middle] < 0} {
            lappend problems "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name lx ly ux uy
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] other olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            lappend problems "$name overlaps $other"
        }
    }
}
verdict "macros legal" [llength $problems] \
    [expr {[llength $problems] ? [join [lrange $problems 0 20] "; "] : "[llength $macros] macros placed, on grid and track, apart"}]

# Check that every supply pin is on a net and that each grid is connected
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend open "$net grid: $message"
    }
}
verdict "supply pins" [llength $open] \
    [expr {[llength $open] ? [join [lrange $open 0 20] "; "] : "all connected, VDD and VSS grids whole"}]

# Check that the withdrawn macro is neither loaded nor used
set withdrawn [expr {[[ord::get_db] findMaster fakeram_256x128] ne "NULL" || [llength [get_lib_cells -quiet */fakeram_256x128]]}]
verdict "withdrawn macro" $withdrawn [expr {$withdrawn ? "fakeram_256x128 is loaded" : "fakeram_256x128 is absent"}]

if {$failures} {
    puts "ci: $failures checks failed"
    exit 1
}
puts "ci: all checks passed"
