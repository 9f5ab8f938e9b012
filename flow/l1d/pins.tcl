# Pin order

source [file join [file dirname [info script]] strip.tcl]

# List the bits of a port, lowest first
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$bits eq {}} {
    utl::error FLW 3 "no port $name"
  }
  return $bits
}

# Load/store field: byte b of every port's store data, load data and byte mask stand together
proc byte_group {byte} {
  set pins {}
  set low [expr {8 * $byte}]
  set high [expr {$low + 7}]
  foreach port {0 1 2 3} {
    lappend pins {*}[lrange [port_bits req${port}_wdata] $low $high]
    lappend pins {*}[lrange [port_bits rsp${port}_data] $low $high]
    lappend pins [lindex [port_bits req${port}_wmask] $byte]
  }
  return $pins
}

proc port_controls {port} {
  set pins {}
  foreach name [list req${port}_valid req${port}_ready req${port}_op req${port}_tag \
                  req${port}_gid req${port}_vaddr rsp${port}_valid rsp${port}_tag rsp${port}_status] {
    lappend pins {*}[port_bits $name]
  }
  return $pins
}

set field {}
for {set byte 0} {$byte < 16} {incr byte} {
  lappend field {*}[byte_group $byte]
}
lappend field {*}[port_controls 0] {*}[port_controls 1]
lappend field clk scan_clk rst_n test_mode
lappend field {*}[port_controls 2] {*}[port_controls 3]
for {set byte 16} {$byte < 32} {incr byte} {
  lappend field {*}[byte_group $byte]
}

# Spread the field under the third partition, alternating M3 and M5
set field_pitch 0.096
set field_width [expr {[llength $field] * $field_pitch}]
set field_west [expr {[lindex $bank_x 2] + $bank_width / 2.0 - $field_width / 2.0}]
puts [format "Load/store field: %d pins from x = %.3f to %.3f um" \
  [llength $field] $field_west [expr {$field_west + $field_width}]]
set x [expr {$field_west + $field_pitch / 2.0}]
set index 0
foreach pin $field {
  set layer [expr {$index % 2 == 0 ? "M3" : "M5"}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $field_pitch}]
  incr index
}

# L2 fill pins on M6 beside the fill buffer, from the south
set fill_pins {}
foreach name {l2_fill_valid l2_fill_ready l2_fill_id l2_fill_perm l2_fill_err l2_fill_data} {
  lappend fill_pins {*}[port_bits $name]
}
set fill_pitch [expr {$stack_height / [llength $fill_pins]}]
set y [expr {$stack_south + $fill_pitch / 2.0}]
foreach pin $fill_pins {
  place_pin -pin_name $pin -layer M6 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $fill_pitch}]
}
puts [format "L2 fill pins: %d on M6 from y = %.3f to %.3f um" [llength $fill_pins] $stack_south $stack_north]

# L2 request pins in the spine on M4 and M6, store data and mask by byte
set request_pins {}
foreach name {l2_req_valid l2_req_ready l2_req_op l2_req_id l2_req_gid l2_req_addr} {
  lappend request_pins {*}[port_bits $name]
}
for {set byte 0} {$byte < 32} {incr byte} {
  lappend request_pins {*}[lrange [port_bits l2_req_wdata] [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend request_pins [lindex [port_bits l2_req_wmask] $byte]
}
set request_south 1.0
set request_pitch [expr {($spine_height - 2.0 * $request_south) / [llength $request_pins]}]
set y [expr {$request_south + $request_pitch / 2.0}]
set index 0
foreach pin $request_pins {
  set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
  place_pin -pin_name $pin -layer $layer -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $request_pitch}]
  incr index
}
puts [format "L2 request pins: %d on M4 and M6 from y = %.3f to %.3f um" \
  [llength $request_pins] $request_south [expr {$spine_height - $request_south}]]

# Scan pins on the west edge of the spine, each partition's chains together
set scan_pins [list scan_en]
for {set chain_group 0} {$chain_group < 5} {incr chain_group} {
  set low [expr {8 * $chain_group}]
  lappend scan_pins {*}[lrange [port_bits scan_in] $low [expr {$low + 7}]]
  lappend scan_pins {*}[lrange [port_bits scan_out] $low [expr {$low + 7}]]
}
set scan_pitch 0.384
set y [expr {$spine_height / 2.0 - [llength $scan_pins] * $scan_pitch / 2.0}]
foreach pin $scan_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $scan_pitch}]
}
puts [format "Scan pins: %d on M4 at the west end of the spine" [llength $scan_pins]]

# Stop if a port was left out of the order
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  utl::error FLW 4 "[llength $unplaced] ports have no place, first [lrange $unplaced 0 9]"
}
