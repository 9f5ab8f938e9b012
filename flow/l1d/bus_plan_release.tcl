# Release of the wire plan's pin pieces

if {!$::env(BUS_PLAN)} {
  return
}

# Drop the layer rule from held pieces whose pins lie close together
# A repair's piece between a repeater and the pins at the field, or between a partition pin
# and its first repeater, would otherwise climb to M6 and down again over every pin in the
# spine; only the trunks between them keep M6 and M7.
if {![info exists ::env(PNR_NET_LAYERS_TCL)] || $::env(PNR_NET_LAYERS_TCL) eq ""} {
  utl::error FLW 884 "wire plan: no script for net layer rules (PNR_NET_LAYERS_TCL)"
}
source $::env(PNR_NET_LAYERS_TCL)
set span_limit $::env(BUS_PLAN_RELEASE_SPAN)
set pin_span_limit $span_limit
if {[info exists ::env(BUS_PLAN_RELEASE_SPAN_PIN)] && $::env(BUS_PLAN_RELEASE_SPAN_PIN) ne ""} {
  set pin_span_limit $::env(BUS_PLAN_RELEASE_SPAN_PIN)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set held [net_layers_held]
set released {}
set kept 0
foreach name $held {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 885 "wire plan: held net $name is not in the database"
  }
  set xs {}
  set ys {}
  set limit $span_limit
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] getName] eq "l1d_bank"} {
      set box [$iterm getBBox]
      set limit $pin_span_limit
    } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set box [$iterm getBBox]
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span < $limit} {
    lappend released $name
  } else {
    incr kept
  }
}
net_layers_drop $released
puts "wire plan: [llength $held] held nets, [llength $released] pieces under $span_limit um ($pin_span_limit um at a partition pin) released, $kept trunks keep their layers"
