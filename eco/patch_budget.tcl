# Timing budget of an ECO patch from its routed start

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { utl::error ECO 11 "eco budget: $name is not set" }
    return $default
}

# Time the start on extracted wires
source [setting ECO_LIBRARIES]
read_db [setting ECO_START]
set ::clock_tree_built 1
read_sdc [setting ECO_SDC]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source [setting ECO_PORTS]
set period [get_property [lindex [all_clocks] 0] period]

# Give each input the latest arrival at the net it reads, and each output the earliest
# required time at the loads of the net it replaces
set arrivals {}
set sdc [open [setting ECO_BUDGET] w]
puts $sdc "# Written by eco/patch_budget.tcl from [setting ECO_START]"
puts $sdc "create_clock -name clk -period $period"
foreach {port name} $patch_inputs {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { set driver [get_ports -of_objects $net] }
    set arrival 0.0
    foreach edge {arrival_max_rise arrival_max_fall} {
        set value [get_property $driver $edge]
        if {$value ne "" && $value > $arrival} { set arrival $value }
    }
    puts $sdc [format "set_input_delay -clock clk %.1f \[get_ports %s\]" $arrival $port]
    dict set arrivals $name $arrival
}
foreach {port name} $patch_outputs {
    set required $period
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        foreach edge {required_max_rise required_max_fall} {
            set value [get_property $pin $edge]
            if {$value ne "" && $value < $required} { set required $value }
        }
    }
    puts $sdc [format "set_output_delay -clock clk %.1f \[get_ports %s\]" [expr {$period - $required}] $port]

    # Load each output with the pins it takes over, twice over for their wire
    set load 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set lib_pin [lindex [get_lib_pins */$master/[get_property $pin lib_pin_name]] 0]
        set load [expr {$load + [get_property $lib_pin capacitance]}]
    }
    puts $sdc [format "set_load %.2f \[get_ports %s\]" [expr {2.0 * $load}] $port]
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {$driver ne ""} {
        puts [format "eco budget: %s replaces %s, whose start has %.1f ps of setup slack" $port $name \
            [get_property $driver slack_max]]
    }
}
close $sdc
puts "eco budget: wrote [setting ECO_BUDGET]"

# List the inputs that arrive later than the limit, for the next cone to build anew
if {[info exists ::env(ECO_LATE)]} {
    set late [open [setting ECO_LATE_NETS] a]
    dict for {name arrival} $arrivals {
        if {$arrival > $::env(ECO_LATE)} {
            puts $late [format "%s %.1f" $name $arrival]
            puts [format "eco budget: %s arrives at %.1f ps, after the limit of %s ps" $name $arrival $::env(ECO_LATE)]
        }
    }
    close $late
}
