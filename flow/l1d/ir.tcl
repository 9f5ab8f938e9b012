# Static drop from the bumps

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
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

# Price the top's own cells at an activity of 0.2 on every net
set_power_activity -global -activity 0.2
report_power

# Take the power of the clock drivers (the root and the clock gates) out of the drop. Before the
# clock tree each drives all its registers alone, and that current will be spread over the tree's
# buffers; left on one cell it sags the rail under it by up to 100 mV.
set root_drivers {}
foreach net [$block getNets] {
  set clock_pins 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr clock_pins
    } elseif {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$clock_pins > 16 && $driver ne ""} {
    lappend root_drivers $driver
    set_pdnsim_inst_power -inst $driver -power 0.0
  }
}

# Put a feed point of each rail on its M9 strap every 40 um in x and y, the rails 20 um apart.
# VDD straps are centred at x = 7 + 8k um and VSS straps at x = 3 + 8k um.
set out_dir [file dirname $::env(IR_REPORT)]
foreach net {VDD VSS} first_x {7.0 27.0} volts [list $supply 0.0] {
  set sources [open $out_dir/bumps_$net.csv w]
  set count 0
  for {set x $first_x} {$x < $die_width} {set x [expr {$x + 40.0}]} {
    for {set y 15.0} {$y < $die_height} {set y [expr {$y + 40.0}]} {
      puts $sources "$x, $y, 1.6, $volts"
      incr count
    }
  }
  close $sources
  puts "$net: $count feed points on M9"
}

# Solve each rail, then find the worst drop at the partitions, the fill buffer and the top's cells
set out [open $::env(IR_REPORT) w]
puts $out [format "Supply %.2f V, limit %.1f%% (%.1f mV); partitions %.0f mW each at their M6 pins, fill buffer macros %.0f mW each" \
  $supply $limit_pct [expr {10.0 * $supply * $limit_pct}] [expr {1e3 * $partition_power}] [expr {1e3 * $fill_ram_power}]]
puts $out "Clock drivers left out before the tree: [llength $root_drivers]"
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
