# Top clock tree preparation

# Take the planned partition latency off
# The tree builder balances each partition's clk pin against the insertion delay of its
# timing view (max_clock_tree_path), and the fill buffer's clock pins against the registers.
unset_clock_latency [get_pins u_bank*/clk]

set block [ord::get_db_block]

# Give the clock gates SLVT cells of four times the drive
# Each gate drives its own subtree's root buffer, and an RVT ICGx1 took 34 ps of it.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock plan: $gates clock gates made ICGx4 SLVT"
