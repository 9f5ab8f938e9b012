# Dump a stage of the top for a reading of its global route
#
# Writes three tables to READING_DIR from the database of READING_STAGE (5_1_grt by default):
#   insts.tsv  instance, master and box in um
#   nets.tsv   signal and clock nets with their pins (instance/pin:O or :I, or PORT:name:dir:x:y)
#   grid.tsv   each gcell's capacity and usage on M2 to M7, as the global router left them
# scripts/route_reading.py reads them with the stage's congestion report.

set stage [expr {[info exists ::env(READING_STAGE)] ? $::env(READING_STAGE) : "5_1_grt"}]
set out_dir $::env(READING_DIR)
file mkdir $out_dir
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set file [open $out_dir/insts.tsv w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $file

set file [open $out_dir/nets.tsv w]
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set terms {}
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:$direction"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend terms [format "PORT:%s:%s:%.3f:%.3f" [$bterm getName] [$bterm getIoType] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  }
  puts $file "[$net getName]\t$type\t[join $terms { }]"
  incr count
}
close $file

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 871 "reading: $stage has no global route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {M2 M3 M4 M5 M6 M7}
set file [open $out_dir/grid.tsv w]
set header {x_um y_um}
foreach name $layers { lappend header ${name}_cap ${name}_use }
puts $file [join $header \t]
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set row [list [format %.3f [expr {[lindex $grid_x $i] / $dbu}]] [format %.3f [expr {[lindex $grid_y $j] / $dbu}]]]
    foreach name $layers {
      set layer [$tech findLayer $name]
      lappend row [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
    }
    puts $file [join $row \t]
  }
}
close $file
puts [format "reading: %s written to %s (%d instances, %d nets, %d x %d gcells)" $stage $out_dir \
  [llength [$block getInsts]] $count [llength $grid_x] [llength $grid_y]]
