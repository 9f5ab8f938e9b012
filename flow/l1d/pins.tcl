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

# Spread the field about the third partition's middle, alternating M3 and M5
# A denser field (M3 at 0.072 um and M5 at 0.096 um, about 104 um wide) was tried and
# crowded the spine's horizontal tracks around it far more (runs/top_04_field_density_regions.rst).
# At 0.096 um (241 um wide) the response data drivers of the low bytes sat up to 50 um west of
# their pins, and run 17's detailed route ended with 2,618 violations at the field's west end
# (runs/top_17_field_congestion.rst), so the pins stand 0.144 um apart.
set field_pitch 0.144
set field_width [expr {[llength $field] * $field_pitch}]
set field_west [snap [expr {[lindex $bank_x 2] + $bank_width / 2.0 - $field_width / 2.0}] 0.288]
set x [expr {$field_west + 0.012}]
set index 0
foreach pin $field {
  set layer [expr {$index % 2 == 0 ? "M3" : "M5"}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $field_pitch}]
  incr index
}
puts [format "Load/store field: %d pins from x = %.3f to %.3f um" [llength $field] $field_west $x]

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

# Scan pins on the south edge on M5, each partition's chains straight under the partition's own
# scan pins, so that the functional-mode paths through the partition's scan_in and scan_out
# arcs are short. A group that would fall in the load/store field moves to the nearer side of
# it, and scan_en with the top's chains stands west of the field, outside any other group.
set bank_master_pins [dict create]
foreach mterm [$bank_master getMTerms] {
  set box [$mterm getBBox]
  dict set bank_master_pins [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set scan_pitch 0.192
set field_east $x
set west_edge [expr {$field_west - 2.016}]
set east_edge [expr {$field_east + 2.016}]
set groups {}
for {set bank 0} {$bank < 4} {incr bank} {
  set pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 * $bank + $bit}]
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set natural [expr {[lindex $bank_x $bank] + [dict get $bank_master_pins "scan_in\[0\]"]}]
  lappend groups [list $natural $pins]
}
set top_pins [list scan_en]
for {set chain 32} {$chain < 40} {incr chain} {
  lappend top_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach group $groups {
  lassign $group natural pins
  set span [expr {[llength $pins] * $scan_pitch}]
  if {$natural + $span < $west_edge || $natural > $east_edge} {
    set start $natural
  } elseif {$natural - $field_west < $field_east - $natural} {
    set west_edge [expr {$west_edge - $span}]
    set start $west_edge
    set west_edge [expr {$west_edge - 2.016}]
  } else {
    set start $east_edge
    set east_edge [expr {$east_edge + $span + 2.016}]
  }
  set x [expr {[snap $start 0.048] + 0.012}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $scan_pitch}]
  }
  puts [format "Scan pins: %s to %s from x = %.3f um" [lindex $pins 0] [lindex $pins end] $start]
}
set x [expr {[snap [expr {$west_edge - [llength $top_pins] * $scan_pitch}] 0.048] + 0.012}]
foreach pin $top_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $scan_pitch}]
}
puts [format "Scan pins: scan_en and the top's chains west of the field, to x = %.3f um" $x]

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
