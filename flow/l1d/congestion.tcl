# Global route congestion by layer and region

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {M2 M3 M4 M5 M6 M7}

# Find the spine, the load/store field and the east column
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
set column_west [expr {[$die xMax] - round(24.0 * $dbu)}]

proc region_of {x y} {
  upvar spine_top spine_top field_west field_west field_east field_east column_west column_west
  if {$x >= $column_west} {
    return east_column
  } elseif {$y < $spine_top && $x >= $field_west && $x < $field_east} {
    return cluster
  } elseif {$y < $spine_top} {
    return spine
  }
  return partitions
}

# Sum capacity, usage and overflow of each layer and region, and write the map
set regions {cluster east_column spine partitions}
foreach name $layers {
  dict set capacity $name 0.0
  dict set usage $name 0.0
  foreach region $regions {
    dict set overflow $name $region 0.0
  }
}
set map [open $::env(REPORTS_DIR)/congestion.tsv w]
puts $map "x0_um\ty0_um\tx1_um\ty1_um\tusage\tcapacity\toverflow"
set last_x [expr {[llength $grid_x] - 1}]
set last_y [expr {[llength $grid_y] - 1}]
for {set i 0} {$i <= $last_x} {incr i} {
  set x0 [lindex $grid_x $i]
  set x1 [expr {$i < $last_x ? [lindex $grid_x [expr {$i + 1}]] : [$die xMax]}]
  for {set j 0} {$j <= $last_y} {incr j} {
    set y0 [lindex $grid_y $j]
    set y1 [expr {$j < $last_y ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set cell_usage 0.0
    set cell_capacity 0.0
    set cell_overflow 0.0
    foreach name $layers {
      set layer [$tech findLayer $name]
      set cap [$grid getCapacity $layer $i $j]
      set use [$grid getUsage $layer $i $j]
      dict set capacity $name [expr {[dict get $capacity $name] + $cap}]
      dict set usage $name [expr {[dict get $usage $name] + $use}]
      if {$use > $cap} {
        dict set overflow $name $region [expr {[dict get $overflow $name $region] + $use - $cap}]
        set cell_overflow [expr {$cell_overflow + $use - $cap}]
      }
      set cell_usage [expr {$cell_usage + $use}]
      set cell_capacity [expr {$cell_capacity + $cap}]
    }
    puts $map [format "%.3f\t%.3f\t%.3f\t%.3f\t%g\t%g\t%g" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $cell_usage $cell_capacity $cell_overflow]
  }
}

# Add the macros to the map for orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $map [format "macro\t%.3f\t%.3f\t%.3f\t%.3f\t%s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
  }
}
close $map

set report [open $::env(REPORTS_DIR)/congestion_layers.rpt w]
puts $report [format "Load/store field x = %.3f to %.3f um, spine below y = %.3f um, east column from x = %.3f um" \
  [expr {$field_west / double($dbu)}] [expr {$field_east / double($dbu)}] [expr {$spine_top / double($dbu)}] \
  [expr {$column_west / double($dbu)}]]
puts $report [format "%-6s %12s %12s %7s %10s %12s %10s %11s" layer capacity usage usage% cluster east_column spine partitions]
set total_overflow 0.0
foreach name $layers {
  set line [format "%-6s %12.0f %12.0f %6.1f%%" $name [dict get $capacity $name] [dict get $usage $name] \
    [expr {100.0 * [dict get $usage $name] / max(1.0, [dict get $capacity $name])}]]
  foreach region $regions width {10 12 10 11} {
    append line [format " %${width}.0f" [dict get $overflow $name $region]]
    set total_overflow [expr {$total_overflow + [dict get $overflow $name $region]}]
  }
  puts $report $line
}
puts $report [format "total overflow %.0f" $total_overflow]

# Sum the horizontal capacity and usage of the spine's gcell column at each cut
puts $report "Spine columns at the cuts, M2 + M4 + M6 tracks as the router counts them"
puts $report [format "%-8s %10s %10s %10s" cut x_um capacity usage]
set column_cuts [list west $field_west middle [expr {($field_west + $field_east) / 2}] east $field_east]
foreach {name x} $column_cuts {
  set i [expr {max(0, [lsearch -sorted -integer -bisect $grid_x $x])}]
  set cut_capacity 0.0
  set cut_usage 0.0
  for {set j 0} {$j <= $last_y && [lindex $grid_y $j] < $spine_top} {incr j} {
    foreach name_h {M2 M4 M6} {
      set layer [$tech findLayer $name_h]
      set cut_capacity [expr {$cut_capacity + [$grid getCapacity $layer $i $j]}]
      set cut_usage [expr {$cut_usage + [$grid getUsage $layer $i $j]}]
    }
  }
  puts $report [format "%-8s %10.3f %10.0f %10.0f" $name [expr {$x / double($dbu)}] $cut_capacity $cut_usage]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/congestion_layers.rpt]
