# Top floorplan completion

set flow_dir [file dirname [info script]]
source [file join $flow_dir .. common scan_swap.tcl]
source [file join $flow_dir flow_constraints.tcl]
source [file join $flow_dir clock_plan.tcl]

# Apply the place-and-route tool's own settings, which the database keeps for every stage
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
  source $::env(PNR_SETTINGS_TCL)
}

# Hold the planned buses to their layers
source [file join $flow_dir bus_plan.tcl]
