# Top grid trim over the partitions

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set trim_layers {M5 M6}
set supply_nets {VDD VSS}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

# Collect the top's supply wires and vias that have a layer in trim_layers
proc supply_shapes {block nets layers} {
  set wires {}
  set vias {}
  foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {[lindex $via_layers 0] in $layers || [lindex $via_layers 1] in $layers} {
            lappend vias [list $box $net_name $via_layers $rect]
          }
        } elseif {[[$box getTechLayer] getName] in $layers} {
          lappend wires [list $box $swire $net_name [[$box getTechLayer] getName] $rect]
        }
      }
    }
  }
  list $wires $vias
}

# Count the M6-M7 vias on each partition's own supply pins
proc count_pin_vias {vias nets partitions pins} {
  set counts {}
  foreach inst $partitions {
    set name [$inst getName]
    set bbox [$inst getBBox]
    set area [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    foreach net_name $nets {
      dict set counts "$name $net_name" 0
    }
    foreach via $vias {
      lassign $via box net_name via_layers rect
      if {[lindex $via_layers 0] ne "M6" || ![overlaps $rect $area]} {
        continue
      }
      foreach pin [dict get $pins $name] {
        lassign $pin pin_net pin_layer pin_rect
        if {$pin_net eq $net_name && $pin_layer eq "M6" && [overlaps $rect $pin_rect]} {
          dict incr counts "$name $net_name"
          break
        }
      }
    }
  }
  return $counts
}

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l1d_bank"} {
    continue
  }
  # Stop on a partition that is not placed R0, because the floorplan and the partition's
  # abstract are drawn for R0 only.
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 71 "partition [$inst getName] is placed [$inst getOrient], not R0"
  }
  lappend partitions $inst
}
if {$partitions eq {}} {
  utl::error FLW 72 "no l1d_bank partition to trim the grid over"
}

# Collect the partitions' supply pin shapes
set pins {}
foreach inst $partitions {
  dict set pins [$inst getName] {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supply_nets} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      dict lappend pins [$inst getName] [list [$net getName] [$layer getName] \
        [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
}

# Count the pin vias before the trim
lassign [supply_shapes $block $supply_nets $trim_layers] wires vias
set pin_vias_before [count_pin_vias $vias $supply_nets $partitions $pins]
dict for {key count} $pin_vias_before {
  if {$count == 0} {
    utl::error FLW 73 "$key has no M6-M7 via on its pins before the trim"
  }
}

# Size the keep-outs
# The abstract's M6 obstructions are the partition's wires grown by a margin, and some reach
# past its edge. Each keep-out adds that overhang and the spacing of the widest top strap on
# the layer, so the end of a cut strap clears the nearest obstruction.
set master [[lindex $partitions 0] getMaster]
set halo {}
foreach layer_name $trim_layers {
  set layer [$tech findLayer $layer_name]
  set overhang 0
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $layer} {
      continue
    }
    set overhang [expr {max($overhang, -[$obstruction xMin], -[$obstruction yMin],
      [$obstruction xMax] - [$master getWidth], [$obstruction yMax] - [$master getHeight])}]
  }
  set width 0
  foreach wire $wires {
    lassign $wire box - - wire_layer
    if {$wire_layer eq $layer_name} {
      set width [expr {max($width, [$box getWidth])}]
    }
  }
  dict set halo $layer_name [expr {$overhang + [$layer getSpacing $width]}]
}
set keepouts {}
foreach inst $partitions {
  set bbox [$inst getBBox]
  foreach layer_name $trim_layers {
    set grow [dict get $halo $layer_name]
    dict set keepouts [$inst getName] $layer_name [list \
      [expr {[$bbox xMin] - $grow}] [expr {[$bbox yMin] - $grow}] \
      [expr {[$bbox xMax] + $grow}] [expr {[$bbox yMax] + $grow}]]
  }
}
set sizes [lmap {layer_name grow} $halo {format "%s %.3f um" $layer_name [expr {$grow / $dbu}]}]
puts "Grid trim: keep-out halo [join $sizes {, }]"

# Cut the top's M5 and M6 wires back out of each keep-out
# A strap is cut across its full width, so a strap that runs along a partition's edge and
# only grazes the keep-out leaves no sliver behind.
set kept_wires {}
set remnants {}
set trimmed {}
set cut_wires 0
set removed_wires 0
foreach wire $wires {
  lassign $wire box swire net_name layer_name rect
  lassign $rect x0 y0 x1 y1
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  set pieces [list [expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}]]
  set hit 0
  foreach inst $partitions {
    set keepout [dict get $keepouts [$inst getName] $layer_name]
    if {![overlaps $rect $keepout]} {
      continue
    }
    set hit 1
    lassign $keepout kx0 ky0 kx1 ky1
    set low [expr {$horizontal ? $kx0 : $ky0}]
    set high [expr {$horizontal ? $kx1 : $ky1}]
    set left {}
    foreach piece $pieces {
      lassign $piece from to
      if {$from < $low} {
        lappend left [list $from [expr {min($to, $low)}]]
      }
      if {$to > $high} {
        lappend left [list [expr {max($from, $high)}] $to]
      }
    }
    set pieces $left
  }
  if {!$hit} {
    lappend kept_wires $wire
    continue
  }
  lappend trimmed [list $net_name $layer_name $rect]
  set layer [$tech findLayer $layer_name]
  set shape_type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  foreach piece $pieces {
    lassign $piece from to
    set piece_rect [expr {$horizontal ? [list $from $y0 $to $y1] : [list $x0 $from $x1 $to]}]
    set new_box [odb::dbSBox_create $swire $layer {*}$piece_rect $shape_type]
    lappend remnants [list $new_box $swire $net_name $layer_name $piece_rect]
  }
  if {$pieces eq {}} {
    incr removed_wires
  } else {
    incr cut_wires
  }
}
set wires [concat $kept_wires $remnants]

# Remove the vias in the keep-outs that are not on the partition's own pins
# A via that only overlaps a keep-out goes as well, because its M6 pad would keep the strap's
# metal within spacing of the partition's obstructions.
set kept_vias {}
set removed_vias {}
foreach via $vias {
  lassign $via box net_name via_layers rect
  set inside 0
  set on_pin 0
  foreach inst $partitions {
    set name [$inst getName]
    foreach layer_name $via_layers {
      if {$layer_name in $trim_layers && [overlaps $rect [dict get $keepouts $name $layer_name]]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    foreach pin [dict get $pins $name] {
      lassign $pin pin_net pin_layer pin_rect
      if {$pin_net eq $net_name && $pin_layer in $via_layers && [contains $pin_rect $rect]} {
        set on_pin 1
        break
      }
    }
    break
  }
  if {$inside && !$on_pin} {
    lappend removed_vias $via
  } else {
    lappend kept_vias $via
  }
}
foreach via $removed_vias {
  odb::dbSBox_destroy [lindex $via 0]
}
set keepout_vias [llength $removed_vias]

# Remove the vias near a cut that lost their M5 or M6 metal
set pin_shapes [concat {*}[dict values $pins]]
set metal [concat [lmap wire $wires {lrange $wire 2 4}] $pin_shapes]
set vias {}
set bare_vias 0
foreach via $kept_vias {
  lassign $via box net_name via_layers rect
  set bare 0
  foreach cut $trimmed {
    lassign $cut cut_net cut_layer cut_rect
    if {$cut_net ne $net_name || $cut_layer ni $via_layers || ![overlaps $rect $cut_rect]} {
      continue
    }
    set bare 1
    foreach shape $metal {
      lassign $shape shape_net shape_layer shape_rect
      if {$shape_net eq $net_name && $shape_layer eq $cut_layer && [overlaps $rect $shape_rect]} {
        set bare 0
        break
      }
    }
    if {$bare} {
      break
    }
  }
  if {$bare} {
    odb::dbSBox_destroy $box
    lappend removed_vias $via
    incr bare_vias
  } else {
    lappend vias $via
  }
}

# Remove the pieces that no via, pin or other wire of their net joins
set candidates $remnants
foreach wire $kept_wires {
  lassign $wire - - net_name layer_name rect
  foreach via $removed_vias {
    lassign $via - via_net via_layers via_rect
    if {$via_net eq $net_name && $layer_name in $via_layers && [overlaps $via_rect $rect]} {
      lappend candidates $wire
      break
    }
  }
}
set floating 0
set gone {}
foreach wire $candidates {
  lassign $wire box - net_name layer_name rect
  set joined 0
  foreach via $vias {
    lassign $via - via_net via_layers via_rect
    if {$via_net eq $net_name && $layer_name in $via_layers && [overlaps $via_rect $rect]} {
      set joined 1
      break
    }
  }
  foreach other $wires {
    lassign $other other_box - other_net other_layer other_rect
    if {!$joined && $other_box ne $box && $other_box ni $gone && $other_net eq $net_name &&
        $other_layer eq $layer_name && [touches $other_rect $rect]} {
      set joined 1
    }
  }
  foreach pin $pin_shapes {
    lassign $pin pin_net pin_layer pin_rect
    if {!$joined && $pin_net eq $net_name && $pin_layer eq $layer_name &&
        [touches $pin_rect $rect]} {
      set joined 1
    }
  }
  if {!$joined} {
    odb::dbSBox_destroy $box
    lappend gone $box
    incr floating
  }
}

puts "Grid trim: wires cut back $cut_wires, removed $removed_wires, removed as floating $floating"
puts "Grid trim: vias removed in the keep-outs $keepout_vias, left without M5/M6 metal $bare_vias"

# Check the pin vias and the partition areas again from the database
lassign [supply_shapes $block $supply_nets $trim_layers] wires vias
set pin_vias_after [count_pin_vias $vias $supply_nets $partitions $pins]
set lost {}
dict for {key before} $pin_vias_before {
  set after [dict get $pin_vias_after $key]
  puts "Grid trim: $key pin vias $before before, $after after"
  if {$after < $before} {
    lappend lost "$key [expr {$before - $after}]"
  }
}
if {$lost ne {}} {
  utl::error FLW 74 "grid trim removed vias from the partitions' pins: [join $lost {, }]"
}
set over 0
foreach wire $wires {
  foreach inst $partitions {
    set bbox [$inst getBBox]
    set area [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {[overlaps [lindex $wire 4] $area]} {
      incr over
    }
  }
}
puts "Grid trim: $over top M5/M6 wires over the partitions"
if {$over > 0} {
  utl::error FLW 75 "$over top M5/M6 wires still lie over the partitions"
}
