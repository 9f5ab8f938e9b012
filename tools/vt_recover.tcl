# Threshold recovery on the routed top

# Load the repaired route with the port budgets read on extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
source [file join $::env(DESIGN_DIR) flow_constraints.tcl]
set_propagated_clock [all_clocks]

# Count the SLVT share as the targets do: standard cells without fill, decap and taps
proc slvt_count {block} {
  set cells 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { lappend slvt $inst }
  }
  return [list $cells $slvt]
}

# Swap SLVT cells with setup slack to spare to LVT, the most slack first
# The specification caps SLVT at 25% of the instances, and the repairs leave the top just
# over it. A swap keeps the footprint, so the routing stays. Clock tree cells and kept cells
# are left alone, and every batch is taken back if the worst setup slack falls.
set block [ord::get_db_block]
set target_share 0.245
set slack_floor 60.0
lassign [slvt_count $block] cells slvt
set excess [expr {[llength $slvt] - int(floor($target_share * $cells))}]
puts [format "vt: %d of %d cells SLVT (%.2f%%), %d to swap for %.1f%%" \
  [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}] [expr {max(0, $excess)}] [expr {100 * $target_share}]]

set candidates {}
foreach inst $slvt {
  if {[$inst isDoNotTouch] || [string match clkbuf* [$inst getName]]} continue
  set lvt [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
  if {$lvt eq "NULL"} continue
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  if {$worst >= $slack_floor} { lappend candidates [list $worst [$inst getName] [$lvt getName]] }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt: [llength $candidates] SLVT cells with $slack_floor ps of setup slack or more"

set start_slack [worst_slack -max]
set swapped 0
set batch_size 100
for {set first 0} {$swapped < $excess && $first < [llength $candidates]} {incr first $batch_size} {
  set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
  set undo {}
  foreach entry $batch {
    lassign $entry slack name lvt
    set inst [$block findInst $name]
    lappend undo [list $name [[$inst getMaster] getName]]
    replace_cell [get_cells $name] $lvt
  }
  if {[worst_slack -max] < $start_slack - 0.5} {
    foreach entry $undo { replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1] }
    puts "vt: batch from [lindex $batch 0 1] taken back, worst setup slack fell"
    continue
  }
  incr swapped [llength $batch]
}
lassign [slvt_count $block] cells slvt
puts [format "vt: %d swapped to LVT, now %d of %d cells SLVT (%.2f%%), worst setup %.1f ps (%.1f before)" \
  $swapped [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}] [worst_slack -max] $start_slack]
report_worst_slack -max
report_worst_slack -min
report_tns

# Replace the routed database
write_db $::env(RESULTS_DIR)/5_route.odb
puts "vt: wrote $::env(RESULTS_DIR)/5_route.odb"
