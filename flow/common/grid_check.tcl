# Power grid check

# Check that each supply net is one connected grid
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    check_power_grid -net [$net getName] -floorplanning
    puts "grid: [$net getName] is connected"
}

# Count supply pins of instances that no net reaches
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} { puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
if {$open} { utl::error FLW 821 "grid: $open supply pins are not connected" }

write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
