# Top floorplan completion

set flow_dir [file dirname [info script]]
source [file join $flow_dir .. common scan_swap.tcl]
source [file join $flow_dir flow_constraints.tcl]
source [file join $flow_dir clock_plan.tcl]
