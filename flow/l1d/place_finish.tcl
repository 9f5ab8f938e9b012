# Top global placement completion

set flow_dir [file dirname [info script]]
source [file join $flow_dir anchors_release.tcl]
source [file join $flow_dir scan_chains.tcl]
