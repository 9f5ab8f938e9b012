# Partition row and fill buffer placement

source [file join [file dirname [info script]] strip.tcl]

puts [format "Strip %.3f x %.3f um, aspect %.2f:1, partition %.3f x %.3f um, spine %.3f um" \
  $die_width $die_height $aspect $bank_width $bank_height $spine_height]

# Place the partitions against the north edge, u_bank0 at the west end
# The rows end 0.15 um below the die, so the partitions are placed through the database,
# which takes a place outside the core.
foreach bank $banks x $bank_x {
  $bank setOrient R0
  $bank setLocation [expr {round($x * $dbu)}] [expr {round($spine_height * $dbu)}]
  $bank setPlacementStatus FIRM
  puts [format "  %s at (%.3f, %.3f)" [$bank getName] $x $spine_height]
}

# Block standard cells in the west end and the channels
set previous_east 0.0
foreach bank $banks {
  set bank_west [expr {[[$bank getBBox] xMin] / double($dbu)}]
  create_blockage -region [list $previous_east $spine_height $bank_west $die_height]
  set previous_east [expr {[[$bank getBBox] xMax] / double($dbu)}]
}

# Place the fill buffer two by two in the east column, pins facing the gap between the columns
set ram_west [expr {$column_west + $ram_halo}]
set ram_east [expr {$die_width - $ram_halo - $ram_width}]
foreach ram $fill_rams index {0 1 2 3} {
  set y [expr {$stack_south + ($index / 2) * ($ram_height + $ram_gap)}]
  if {$index % 2 == 0} {
    set x $ram_west
    set orientation MY
  } else {
    set x $ram_east
    set orientation R0
  }
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orientation -exact
  $ram setPlacementStatus FIRM
  puts [format "  %s at (%.3f, %.3f) %s" [$ram getName] $x $y $orientation]
}
