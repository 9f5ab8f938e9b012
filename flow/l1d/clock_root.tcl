# Clock port to the root mux

# Drive the root mux from the builder's first buffer at the clk pin
# The mux takes clk on two pins, and the builder gave that net a root buffer and two leaf
# buffers within 2 um of the pin: 55 ps of every register's and partition's insertion on run
# 19. The leaves are removed and the root buffer, made SLVT, drives both mux pins.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [$block findNet clk]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} { utl::error FLW 24 "no buffer on the clk port net" }
set port_buffer_net ""
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isOutputSignal]} { set port_buffer_net [$iterm getNet] }
}
set removed 0
foreach iterm [$port_buffer_net getITerms] {
  set leaf [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$leaf getMaster] getName]]} continue
  foreach leaf_iterm [$leaf getITerms] {
    if {![$leaf_iterm isOutputSignal]} continue
    set leaf_net [$leaf_iterm getNet]
    foreach load [$leaf_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $port_buffer_net
      }
    }
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
  incr removed
}
$port_buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
puts "Clock root: [$port_buffer getName] drives the root mux, $removed leaf buffers removed"
