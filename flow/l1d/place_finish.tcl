# Top global placement completion

set flow_dir [file dirname [info script]]
source [file join $flow_dir anchors_release.tcl]
source [file join $flow_dir scan_chains.tcl]

# Free the planned nets for the repairs after legalization
if {$::env(BUS_PLAN) && $::env(BUS_PLAN_UNBUFFERED_PLACEMENT)} {
  source [file join $flow_dir bus_plan_nets.tcl]
  unset_dont_touch $::bus_plan_timing_nets
  puts "wire plan: [llength $::bus_plan_nets] nets free for the repairs"
}

# Buffer the scan clock at its pin
# The flow buffers no clock port, and scan_clk would otherwise meet the root mux straight from
# the pin. The buffer stands at the pin and is kept through the repairs.
set block [ord::get_db_block]
set scan_clk_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_clk_x [expr {([$scan_clk_box xMin] + [$scan_clk_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set scan_clk_buffer [insert_buffer -net scan_clk -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_clk_port -net_name scan_clk_port -location [list $scan_clk_x 1.5]]
set_dont_touch $scan_clk_buffer
puts "Scan clock: port buffer [get_full_name $scan_clk_buffer] at x = [format %.3f $scan_clk_x] um"
