# Planned clock arrival at the partitions

# Until the tree is built, clock each partition's clk pin earlier than the top's registers by
# the partition's own insertion delay, as the tree will. Ideal clocks would otherwise time the
# partitions' outputs about 185 ps late and their inputs about as much early. The latency
# comes from the partition's slow timing view (max_clock_tree_path), and the clock tree
# stage removes it.
proc bank_insertion_delay {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> delay]} {
    utl::error FLW 8 "no max_clock_tree_path in $liberty"
  }
  return $delay
}

set bank_latency [bank_insertion_delay $::env(BANK_LIB)]
set_clock_latency [expr {-$bank_latency}] [get_pins u_bank*/clk]
puts [format "Clock plan: partition clk pins %.1f ps ahead of the top's registers until the tree is built" $bank_latency]
