# Strip dimensions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

set west_end 6.0
set channel 8.0
set east_column 24.0
set ram_halo 2.0

# Snap a coordinate down to a pitch, so that macro pins stay on the top's tracks
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

set banks [instances_of l1d_bank]
set fill_rams [instances_of fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $fill_rams] != 4} {
  utl::error FLW 1 "expected 4 partitions and 4 fill buffer macros, found [llength $banks] and [llength $fill_rams]"
}

# Check the outline against the partition abstract
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set spine_height [expr {$die_height - $bank_height}]
set expected_width [expr {$west_end + 4 * $bank_width + 3 * $channel + $east_column}]
if {abs($expected_width - $die_width) > 0.01} {
  utl::error FLW 2 "die is $die_width um wide, the partition row needs $expected_width um"
}
set aspect [expr {$die_width / $die_height}]
if {$aspect < 5.0 || $aspect > 6.0} {
  utl::error FLW 5 [format "aspect %.2f:1 is outside 5:1 to 6:1" $aspect]
}

# Partition origins; the partition pins are on M5, whose tracks repeat every 0.048 um
set bank_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend bank_x [snap [expr {$west_end + $index * ($bank_width + $channel)}] 0.048]
}

# Fill buffer stack, centred beside the fourth partition
set column_west [expr {$die_width - $east_column}]
set ram_master [[lindex $fill_rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_gap 2.0
set stack_height [expr {2 * $ram_height + $ram_gap}]
set stack_south [snap [expr {$spine_height + ($bank_height - $stack_height) / 2.0}] 0.048]
set stack_north [expr {$stack_south + $stack_height}]
