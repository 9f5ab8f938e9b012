# Static drop from the bumps

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "6_final"}]
# Read the project's constraints, since the stage's own name the slow corner's libraries
load_design $stage.odb 1_2_yosys.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.70
set limit_pct 2.4
set partition_power 0.033
set fill_ram_power 0.002

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Draw the macros' power at full rate; the partitions are fed at their M6 pins
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    l1d_bank {
      set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
    fakeregfile_64x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power $fill_ram_power
    }
  }
}

# Price the top's own cells at an activity of 0.2 on every net, the clock tree included
set_propagated_clock [all_clocks]
set_power_activity -global -activity 0.2
report_power

# Read the feed points of each rail from the sign-off configuration
# Each line of sources.VDD and sources.VSS holds entries ["M9", x, y].
proc feed_points {config net} {
  set file [open $config]
  set text [read $file]
  close $file
  if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> body]} {
    utl::error FLW 61 "no sources.$net in $config"
  }
  set points {}
  foreach {all layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body] {
    lappend points [list $layer $x $y]
  }
  return $points
}

# Find the rectangles of a net's wires on a layer
proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $boxes
}

# Check every feed point against its rail's straps, and write the source files
set out_dir [file dirname $::env(IR_REPORT)]
set misplaced {}
foreach net {VDD VSS} volts [list $supply 0.0] {
  set points [feed_points $::env(IR_SOURCES) $net]
  set sources [open $out_dir/bumps_$net.csv w]
  foreach point $points {
    lassign $point layer x y
    set on_strap 0
    foreach box [strap_boxes $net $layer] {
      lassign $box lx ly ux uy
      if {$x * $dbu >= $lx && $x * $dbu <= $ux && $y * $dbu >= $ly && $y * $dbu <= $uy} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} { lappend misplaced "$net ($x, $y)" }
    puts $sources "$x, $y, 1.6, $volts"
  }
  close $sources
  puts "ir: $net: [llength $points] feed points on $layer"
}
if {[llength $misplaced]} {
  utl::error FLW 62 "[llength $misplaced] feed points are on no strap of their rail, first [lrange $misplaced 0 3]"
}

# Solve each rail, then find the worst drop at the partitions, the fill buffer and the top's cells
set out [open $::env(IR_REPORT) w]
puts $out [format "Stage %s, supply %.2f V, limit %.1f%% (%.1f mV); partitions %.0f mW each at their M6 pins, fill buffer macros %.0f mW each" \
  $stage $supply $limit_pct [expr {10.0 * $supply * $limit_pct}] [expr {1e3 * $partition_power}] [expr {1e3 * $fill_ram_power}]]
puts $out "Feed points from $::env(IR_SOURCES), each on an M9 strap of its rail"
puts $out [format "%-4s %-10s %8s %8s  %s" net group drop_mV drop_% worst]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $out_dir/bumps_$net.csv -voltage_file $out_dir/ir_$net.csv \
    -error_file $out_dir/ir_$net.errors
  set worst [dict create partitions {0 -} fill_buffer {0 -} cells {0 -}]
  set voltages [open $out_dir/ir_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set master [[[$block findInst $instance] getMaster] getName]
    if {$master eq "l1d_bank"} {
      set group partitions
    } elseif {$master eq "fakeregfile_64x64"} {
      set group fill_buffer
    } else {
      set group cells
    }
    if {$drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop "$instance at ($x, $y)"]
    }
  }
  close $voltages
  dict for {group value} $worst {
    lassign $value drop where
    puts $out [format "%-4s %-10s %8.2f %7.2f%%  %s" $net $group [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $where]
  }
}
close $out
puts [exec cat $::env(IR_REPORT)]
