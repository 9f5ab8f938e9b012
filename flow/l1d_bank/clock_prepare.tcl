# Bank partition clock tree preparation

# Take the memory clock pins off the clock net
# The tree builder would put the twelve macros on a tree of their own, clocked apart from the
# registers that feed them, and hold at their inputs would then need far more buffers than the
# channel mouths hold. The pins are hung on the register tree once it is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { utl::error FLW 851 "clock: [$inst getName]/clk is on no net" }
    lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "clock: [llength $::memory_clock_pins] memory clock pins taken off the clock net"
