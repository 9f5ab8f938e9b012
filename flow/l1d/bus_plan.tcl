# Wire plan of the spine's buses

if {!$::env(BUS_PLAN)} {
  puts "wire plan: off"
  return
}
source [file join [file dirname [info script]] bus_plan_nets.tcl]

# Report the plan
foreach key [lsort [dict keys $per_bus]] {
  puts [format "wire plan: %-18s %4d pins" $key [dict get $per_bus $key]]
}
if {$fill_nets > 0} {
  puts [format "wire plan: %-18s %4d nets" "fill buffer data" $fill_nets]
}
if {$port_nets > 0} {
  puts [format "wire plan: %-18s %4d nets" "ports $::env(BUS_PLAN_PORTS)" $port_nets]
}

# Hand the nets to the tool's layer rule
if {![info exists ::env(PNR_NET_LAYERS_TCL)] || $::env(PNR_NET_LAYERS_TCL) eq ""} {
  utl::error FLW 883 "wire plan: no script for net layer rules (PNR_NET_LAYERS_TCL)"
}
source $::env(PNR_NET_LAYERS_TCL)
set count [net_layers_hold $::bus_plan_nets $::env(BUS_PLAN_LAYERS)]
puts "wire plan: $count nets take $::env(BUS_PLAN_LAYERS)"

# Keep global placement's repairs off the planned nets
# Its repairs run while the cells still overlap and cut every planned net into pieces of 40 to
# 100 um, which leaves no trunk to hold. The repairs after legalization buffer them where the
# M6 and M7 estimate asks.
if {$::env(BUS_PLAN_UNBUFFERED_PLACEMENT)} {
  set_dont_touch $::bus_plan_timing_nets
  puts "wire plan: $count nets kept from global placement's repairs"
}
