# Input hold padding at the ports

# Pad each input on its own net behind its port buffer, once for all its loads
# Every input reaches its registers with a minimum input delay of 0 against the registers'
# mean, and the derates of the clock path that the reference register shares with the
# capturing registers count twice, so each input needs some 50 ps at FF. Padded at each load,
# that took two cells a load, about 9,000 in all. The pad is held to what the port's setup
# slack at SS allows, where the cells are about twice as slow; repair does the rest.
set pads {HB4xp67_ASAP7_75t_R 40.0 HB3xp67_ASAP7_75t_R 30.0 HB2xp67_ASAP7_75t_R 23.0 HB1xp67_ASAP7_75t_R 14.0}
set hold_margin 5.0
set padded 0
set cells 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk scan_clk test_mode scan_en}} continue
    set hold_slack [get_property $port slack_min]
    set setup_slack [get_property $port slack_max]
    if {$hold_slack eq "" || $setup_slack eq "" || $hold_slack == 1e30} continue
    set need [expr {$hold_margin - $hold_slack}]
    set room [expr {($setup_slack - 30.0) / 2.2}]
    set pad [expr {min($need, $room)}]
    if {$pad < 10.0} continue

    # Find the net behind the port buffer
    set port_net [get_nets -of_objects $port]
    set loads [get_pins -of_objects $port_net -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set buffer [get_cells -of_objects $loads]
    if {![string match BUF* [get_property $buffer ref_name]] && ![string match HB* [get_property $buffer ref_name]]} continue
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]

    # Add delay cells, largest first, up to the pad
    set index 0
    foreach {cell delay} $pads {
        while {$pad >= 0.6 * $delay} {
            set label [regsub -all {[][]} "port_hold_${name}_[incr index]" _]
            set inst [insert_buffer -buffer_cell $cell -net $net -buffer_name $label -net_name ${label}_net]
            set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
            set pad [expr {$pad - $delay}]
            incr cells
        }
    }
    incr padded
}
puts "hold: $padded inputs padded behind their port buffers with $cells delay cells"
