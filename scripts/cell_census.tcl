# Cell census by cause

# Classes come from the names that the repairs give their cells, and from the net type that the
# tree builder sets on the nets it drives. With CENSUS_PATHS=1 each hold and delay cell also gets
# the start and end kinds of the worst hold path through its output, on placement wires.
source $::env(SCRIPTS_DIR)/load.tcl
set census_sdc [expr {[info exists ::env(CENSUS_SDC)] ? $::env(CENSUS_SDC) : $::env(CENSUS_STAGE)}]
load_design $::env(CENSUS_STAGE).odb $census_sdc.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CENSUS_PATHS)] && $::env(CENSUS_PATHS) eq "1"} { estimate_parasitics -placement }
set out [open $::env(CENSUS_OUT) w]
puts $out "# stage $::env(CENSUS_STAGE): name master area_um2 class \[start end endpoint_pin hold_slack_ps\]"

proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock }
    }
  }
  switch -glob -- $name {
    port_hold_*                     { return port_hold }
    hold*                           { return hold }
    rebuffer* - split* - clone*     { return setup }
    wire* - max_cap* - max_length* - load_slew* - fanout* - slew* { return repeater }
    input* - output*                { return port }
    scan_clk_port                   { return clock }
    scan_*                          { return scan }
  }
  if {[string match TIE* $master]} { return tie }
  return logic
}

# Kind of a path's start or end pin
proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return port:[get_full_name $pin] }
  set inst [get_cells -of_objects $pin]
  set inst_name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  if {[string match u_bank* $inst_name]} { return partition }
  if {[string match fakeregfile* $ref]} { return fill_buffer }
  set pin_name [get_property $pin lib_pin_name]
  if {[string match SDF* $ref] && $pin_name eq "SI"} { return register:SI }
  if {[string match SDF* $ref] && $pin_name eq "SE"} { return register:SE }
  if {[string match ICG* $ref]} { return clock_gate }
  return register
}

set counted 0
set paths 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mname [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $mname]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set class [cell_class $inst]
  set line [format "%s %s %.4f %s" [$inst getName] $mname $area $class]
  if {[info exists ::env(CENSUS_PATHS)] && $::env(CENSUS_PATHS) eq "1" && $class in {hold port_hold}} {
    set pin [get_pins -quiet [$inst getName]/Y]
    set path ""
    if {$pin ne ""} { set path [find_timing_paths -through $pin -path_delay min -group_path_count 1] }
    if {$path eq ""} {
      append line " none none none none"
    } else {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      append line [format " %s %s %s %.1f" [pin_kind $start] [pin_kind $end] [get_full_name $end] [get_property $path slack]]
    }
    incr paths
  }
  puts $out $line
  incr counted
}
close $out
puts "census: $counted cells of stage $::env(CENSUS_STAGE) written to $::env(CENSUS_OUT), $paths hold paths classified"
