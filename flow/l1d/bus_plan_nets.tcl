# Nets of the wire plan

# Find the planned buses by partition and pin name
# The responses and events of the far banks and the write and install bus that reaches them
# run over the partitions on M6 and come down on M7. Bank 2's own buses stand over their
# byte slices and stay free.
set plan_banks $::env(BUS_PLAN_BANKS)
set plan_pins  $::env(BUS_PLAN_PINS)
set block [ord::get_db_block]
set planned [dict create]
set per_bus [dict create]
foreach bank $plan_banks {
  set inst [$block findInst $bank]
  if {$inst eq "NULL"} {
    utl::error FLW 881 "wire plan: no partition $bank"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    foreach pattern $plan_pins {
      if {[string match $pattern $pin]} {
        dict set planned [$net getName] 1
        dict incr per_bus "$bank/$pattern"
        break
      }
    }
  }
}

# Find the fill buffer's read data, where the plan holds it
set fill_nets 0
if {[info exists ::env(BUS_PLAN_FILL_DATA)] && $::env(BUS_PLAN_FILL_DATA)} {
  foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
      dict set planned [$net getName] 1
      incr fill_nets
    }
  }
}
# Find the nets of the block's ports that the plan holds, such as the L2 request port
set port_nets 0
foreach pattern [expr {[info exists ::env(BUS_PLAN_PORTS)] ? $::env(BUS_PLAN_PORTS) : {}}] {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set planned [$net getName] 1
    incr port_nets
  }
}
if {[dict size $planned] == 0} {
  utl::error FLW 882 "wire plan: no net found for $plan_banks and $plan_pins"
}
set ::bus_plan_nets [dict keys $planned]

# Find the same nets in timing, for the repairs' settings
set ::bus_plan_timing_nets {}
foreach name $::bus_plan_nets {
  set net [sta::find_net $name]
  if {$net eq "" || $net eq "NULL"} {
    utl::error FLW 886 "wire plan: net $name is not in timing"
  }
  lappend ::bus_plan_timing_nets $net
}
