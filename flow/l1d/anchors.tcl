# L2 interface anchors

source [file join [file dirname [info script]] strip.tcl]

# Hold the L2 interface's request side in place during global placement
# l2_req_ready (475 ps budget) reaches only the request queue's valid flags and read pointers,
# and the flag of an accepted store, which releases the store's slot and acknowledgement entry
# a cycle later. These are fixed beside the L2 request pins, with the
# FIFOs' read pointers, counts and heads, the round-robin pointer and the queue's write
# pointer, which decide the next send, and with the miss table's waiting flags, which the
# registered fill ID selects for the fill buffer's write enable a cycle after the fill. The
# fill registers themselves stay free between the l2_fill pins and the fill buffer. The miss
# write flag stays free, since it feeds the miss table's allocation 150 um west (run 13). The
# queue entries, their clock gates and the copies of the read pointer that select the output
# multiplexers are fixed together a little west, between the store data buffer, which feeds
# 288 bits of each entry, and the pins they drive with the same budget: a gate far from its
# registers left their clock on a 330 um wire, and at the pins they drew the buffer's 2,048
# slot bits east. Left free, the placer puts the whole unit with the FIFOs' storage, next to
# the banks, about 400 um from the pins. The anchors are freed again before legalization
# (anchors_release.tcl).
set groups [list \
  [expr {$die_width - 40.0}] [expr {$die_width - 3.0}] {
    {u_l2_if.g_bank\[*\].u_fifo.count*} {u_l2_if.g_bank\[*\].u_fifo.head_top*}
    {u_l2_if.g_bank\[*\].u_fifo.read_ptr*} u_l2_if.pointer* u_l2_if.queue_valid*
    u_l2_if.read_pointer* u_l2_if.write_pointer* u_l2_if.accepted_store* u_miss_table.fill_waiting*} \
  [expr {[lindex $bank_x 3] + 35.0}] [expr {[lindex $bank_x 3] + 95.0}] {
    {u_l2_if.g_queue\[*\].*} u_l2_if.pin_pointer*}]

# Find the rows of the spine that reach a box
proc box_rows {block dbu west east spine_height} {
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [expr {[$row_box yMin] / double($dbu)}]
    if {$y >= 2.0 && $y <= $spine_height - 4.0 && [$row_box xMin] / double($dbu) <= $west
        && [$row_box xMax] / double($dbu) >= $east} {
      lappend rows [list $y $row]
    }
  }
  return [lsort -unique -real -index 0 $rows]
}

# Spread each group over its box, column by column on the rows
set total 0
foreach {box_west box_east patterns} $groups {
  set anchors {}
  foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend anchors $inst
        break
      }
    }
  }
  if {[llength $anchors] == 0} { utl::error FLW 9 "no L2 interface cell matches $patterns" }
  set rows [box_rows $block $dbu $box_west $box_east $spine_height]
  set columns [expr {int(ceil(double([llength $anchors]) / [llength $rows]))}]
  set step [expr {($box_east - $box_west) / max(1, $columns)}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $anchors] {
    lassign [lindex $rows [expr {$index % [llength $rows]}]] y row
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {round(($box_west + ($index / [llength $rows]) * $step) * $dbu)}]
    set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "Anchors: %d L2 interface cells fixed in x = %.3f to %.3f um, %d columns on %d rows" \
    [llength $anchors] $box_west $box_east $columns [llength $rows]]
  incr total [llength $anchors]
}
