# Net layer rules

# Hold named nets to a range of routing layers
# Pieces that a repair later cuts from a held net take the rule over.
proc net_layers_hold {names layers} {
  set nets {}
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "" || $net eq "NULL"} {
      error "net layers: no net $name in timing"
    }
    lappend nets $net
  }
  if {$nets ne {}} {
    set_net_routing -layers $layers $nets
  }
  return [llength $nets]
}

# List the nets that hold a layer rule now
proc net_layers_held {} {
  set channel [file tempfile path]
  close $channel
  report_net_routing > $path
  set names {}
  set header 0
  set closed 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^net layers } $line]} {
      set header 1
    } elseif {[regexp {^(\d+) of (\d+) nets miss\.$} $line -> missing total]} {
      set closed 1
    } elseif {$header && !$closed && [llength $line] >= 2} {
      lappend names [lindex $line 0]
    } elseif {[string trim $line] ne ""} {
      close $channel
      error "net layers: unparsed line of the rule report: $line"
    }
  }
  close $channel
  file delete $path
  if {$names ne {} && (!$header || !$closed || $total != [llength $names])} {
    error "net layers: the rule report lists [llength $names] nets but counts [expr {$closed ? $total : {none}}]"
  }
  return $names
}

# Drop the layer rule of named nets
proc net_layers_drop {names} {
  set nets {}
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "" || $net eq "NULL"} {
      error "net layers: no net $name in timing"
    }
    lappend nets $net
  }
  if {$nets ne {}} {
    set_net_routing -reset $nets
  }
  return [llength $nets]
}
