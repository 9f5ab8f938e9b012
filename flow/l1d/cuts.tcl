# Spine cuts of the placed netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the spine and the load/store field
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l1d_bank"} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set field_west [$die xMax]
set field_east [$die xMin]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin] && ![string match scan_* [$bterm getName]]} {
    set field_west [expr {min($field_west, [$box xMin])}]
    set field_east [expr {max($field_east, [$box xMax])}]
  }
}
set cuts [list west $field_west middle [expr {($field_west + $field_east) / 2}] east $field_east]

# Count the horizontal tracks of the spine, and the share that signals may take
set usable 0.0
set track_lines {}
foreach {name share} {M2 0.20 M4 0.70 M6 0.65} {
  set tracks 0
  foreach y [[$block findTrackGrid [$tech findLayer $name]] getGridY] {
    if {$y < $spine_top} {
      incr tracks
    }
  }
  set usable [expr {$usable + $share * $tracks}]
  lappend track_lines [format "  %s: %d tracks, %.0f%% for signals: %.0f" $name $tracks [expr {100 * $share}] \
    [expr {$share * $tracks}]]
}

# Join the nets that buffers and inverters split, so that each logical net counts once
proc find_root {name} {
  upvar parent parent
  while {[dict get $parent $name] ne $name} {
    set name [dict get $parent $name]
  }
  return $name
}
set parent [dict create]
foreach net [$block getNets] {
  dict set parent [$net getName] [$net getName]
}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set ends {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend ends [find_root [[$iterm getNet] getName]]
    }
  }
  if {[llength $ends] == 2 && [lindex $ends 0] ne [lindex $ends 1]} {
    dict set parent [lindex $ends 1] [lindex $ends 0]
  }
}

# Find the x extent of each signal net and of each logical net from its pins
set spans {}
set groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set kind top
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "l1d_bank"} {
      set kind partition
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [lindex [[$iterm getInst] getLocation] 0]
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  lappend spans [list $low $high]
  set root [find_root [$net getName]]
  if {[dict exists $groups $root]} {
    lassign [dict get $groups $root] group_low group_high group_kind
    set low [expr {min($low, $group_low)}]
    set high [expr {max($high, $group_high)}]
    if {$group_kind eq "partition"} {
      set kind partition
    }
  }
  dict set groups $root [list $low $high $kind]
}

set out [open $::env(CUTS_REPORT) w]
puts $out [format "Spine 0 to %.3f um, load/store field %.3f to %.3f um, %d signal nets, %d once buffers are joined" \
  [expr {$spine_top / double($dbu)}] [expr {$field_west / double($dbu)}] [expr {$field_east / double($dbu)}] \
  [llength $spans] [dict size $groups]]
puts $out "Horizontal tracks of the spine:"
puts $out [join $track_lines "\n"]
puts $out [format "  usable for signals: %.0f" $usable]
puts $out "Nets crossing each cut: placed nets, and logical nets with buffers joined (a partition net has a pin on a partition)"
puts $out [format "%-8s %10s %8s %10s %8s %10s %10s %10s" cut x_um nets of_usable logical of_usable partition top]
foreach {name x} $cuts {
  set crossing 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr crossing
    }
  }
  set logical [dict create partition 0 top 0]
  dict for {root span} $groups {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      dict incr logical [lindex $span 2]
    }
  }
  set joined [expr {[dict get $logical partition] + [dict get $logical top]}]
  puts $out [format "%-8s %10.3f %8d %9.0f%% %8d %9.0f%% %10d %10d" $name [expr {$x / double($dbu)}] \
    $crossing [expr {100.0 * $crossing / $usable}] $joined [expr {100.0 * $joined / $usable}] \
    [dict get $logical partition] [dict get $logical top]]
}
close $out
puts [exec cat $::env(CUTS_REPORT)]
