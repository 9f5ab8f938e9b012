# Bank partition pins

# Every signal pin sits on the south edge on M5, in the order of the top's spine
# from west to east: port buses, commands, write and response controls, the data of both
# buses by byte, events, sweep, scan.
# clk and rst_n go to the middle of the row.
proc bus {name width {low 0}} {
    set bits {}
    for {set bit $low} {$bit < $low + $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# List the pins in order
set order {}
for {set port 0} {$port < 4} {incr port} {
    lappend order "req_enq\[$port\]" "req_store\[$port\]"
    lappend order {*}[bus req_tag 8 [expr {8 * $port}]]
    lappend order {*}[bus req_vtag 35 [expr {35 * $port}]]
    lappend order {*}[bus req_set 5 [expr {5 * $port}]]
    lappend order {*}[bus req_sector 2 [expr {2 * $port}]]
    lappend order {*}[bus req_number 4 [expr {4 * $port}]]
}
lappend order req_issue {*}[bus req_issue_port 2] req_issue_bypass wr_install sweep_force inv_all
lappend order {*}[bus wr_set 5] {*}[bus wr_way 2] {*}[bus wr_sector 2]
lappend order {*}[bus wr_perm 2] wr_drop wr_primary {*}[bus wr_alloc 2]
lappend order rsp_valid {*}[bus rsp_port 2] {*}[bus rsp_tag 8] {*}[bus rsp_status 2]

# Interleave the write and response data by byte, as the top's load/store field is
# Byte k of both buses then stands under byte slice k of the crossbars for the partition
# over the field, and no data bus crosses the spine's middle in a block.
for {set byte 0} {$byte < 32} {incr byte} {
    lappend order "wr_mask\[$byte\]"
    lappend order {*}[bus wr_data 8 [expr {8 * $byte}]]
    lappend order {*}[bus rsp_data 8 [expr {8 * $byte}]]
}
lappend order mem_valid {*}[bus mem_kind 2] {*}[bus mem_port 2] {*}[bus mem_tag 8]
lappend order {*}[bus mem_vtag 35] {*}[bus mem_set 5] {*}[bus mem_sector 2] {*}[bus mem_way 2]
lappend order {*}[bus mem_number 4] mem_primary {*}[bus mem_alloc 2]
lappend order sweep_start {*}[bus sweep_number 4] sweep_done
lappend order scan_en
for {set chain 0} {$chain < 8} {incr chain} {
    lappend order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle [expr {[llength $order] / 2}]
set order [linsert $order $middle clk rst_n]

# Check the list against the netlist's ports
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
foreach name $order {
    if {$name ni $ports} { utl::error FLW 801 "pins: $name is in the pin order but not a port" }
}
foreach name $ports {
    if {$name ni $order} { utl::error FLW 802 "pins: port $name has no place in the pin order" }
}

# Spread the pins over the M5 tracks of the south edge, 2 um in from each corner
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set pitch 0.048
set offset 0.012
set first [expr {int(ceil((2.0 - $offset) / $pitch))}]
set last [expr {int(floor(($die_width - 2.0 - $offset) / $pitch))}]
set step [expr {double($last - $first) / ([llength $order] - 1)}]
if {$step < 2} { utl::error FLW 803 "pins: [llength $order] pins do not fit the south edge" }
set length 0.288
set index 0
foreach name $order {
    set track [expr {$first + int(round($index * $step))}]
    set x [expr {$offset + $track * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$length / 2}]] \
        -pin_size [list 0.024 $length]
    incr index
}
puts [format "pins: %d pins on M5 along the south edge, every %.2f tracks" [llength $order] $step]
