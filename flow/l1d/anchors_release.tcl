# L2 interface anchors released

# Free the cells fixed by anchors.tcl, so that legalization and repair can move and size them
# Macros and taps stay fixed.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Anchors: $freed cells freed"
