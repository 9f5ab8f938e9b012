# Partition supply straps

# Keep the top's M5 and M6 supply shapes out of the partitions
source [file join [file dirname [info script]] grid_trim.tcl]

# Count the M6-M7 vias on each partition supply strap, and stop if a strap has none.
set block [ord::get_db_block]
set tech_m6 [[[ord::get_db] getTech] findLayer M6]
set straps 0
set bare {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getTechVia] ne "NULL" && [[$wire getTechVia] getBottomLayer] eq $tech_m6} {
        lappend vias [$wire getBox]
      } elseif {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[$wire getBlockVia] getBottomLayer] eq $tech_m6} {
        lappend vias [$wire getBox]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "l1d_bank"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer geometry
      if {$layer ne $tech_m6} {
        continue
      }
      incr straps
      set count 0
      foreach via $vias {
        if {[$via xMin] < [$geometry xMax] && [$via xMax] > [$geometry xMin] &&
            [$via yMin] < [$geometry yMax] && [$via yMax] > [$geometry yMin]} {
          incr count
        }
      }
      if {$count == 0} {
        lappend bare "[[$iterm getInst] getName] $net_name y=[expr {[$geometry yMin] / double([$block getDbUnitsPerMicron])}]"
      }
    }
  }
}
puts "Partition supply straps: $straps, [llength $bare] without a via from M7"
if {$bare ne {}} {
  utl::error FLW 6 "partition straps without a via stack: [lrange $bare 0 5]"
}
