Top scan shift simulation
=========================

The block has 40 scan chains at its pins. Chains 0 to 31 run through the
eight chains of each partition instance, and chains 32 to 39 through the
top's own flops. ``scripts/scan_shift_sim_top.sh`` with
``scripts/scan_shift_sim_top_tb.sv`` shifts a random pattern through all 40
from the block's pins in Verilator, with ``test_mode`` and ``scan_en`` high,
``clk`` held low and ``scan_clk`` toggling at 10 ns, so that the clock root
mux passes ``scan_clk`` as in the shift constraints. Every ``scan_out`` must
carry its ``scan_in`` pattern delayed by the chain's length and inverted once
for each flop (QN) and for each inverter outside the flops.

Chain lengths are read from the two stitching reports. The top netlist is
then traced from each partition's ``scan_in`` and ``scan_out`` pins through
buffers and inverters to the block's pins. Each partition chain must be
driven from a ``scan_in`` pin that feeds no other chain and reach the
``scan_out`` pin of the same number alone, and the 32 partition chains and the top's eight must cover all
40 pins. The simulation takes each chain's length and inversions from this
map.

Netlists
--------

The top's routed netlist does not exist yet. These runs used a netlist
written from the placed top (``3_place.odb``) by the place-and-route tool's
``write_verilog``, in ``build/scan_top_dev/top_place.v``, with the
partition's final netlist and both reports copied to
``build/scan_top_dev/snapshot``. The placed netlist has no clock tree, and
its 3,790 tap cells get empty modules. The script was called directly, with
the variables that the make rule sets.

=========================  ================================================
Level                      Chains
=========================  ================================================
Partition (each instance)  599 flops with an output inverter, or 600 (3, 7)
Top                        1305 with an output inverter, or 1306 (34, 37, 39)
=========================  ================================================

The trace found buffers only, no inverter, between the pins and the
partitions, and chain k of ``u_bankN`` at pin 8N + k:

::

   scan: 52766 instances, 4 partitions: u_bank0 u_bank1 u_bank2 u_bank3
   scan: scan_in[0] -> u_bank0 chain 0 -> scan_out[0], 0 inverters in, 0 out
   ...
   scan: scan_in[31] -> u_bank3 chain 7 -> scan_out[31], 0 inverters in, 0 out
   scan: 40 chains mapped to the pins

Passing run
-----------

All 40 chains delivered their patterns over 3918 cycles (three lengths of
the longest chain), with 3320 or 3319 bits compared on each partition chain
and 2614 or 2613 on each top chain. The run took 440 s, of which 439 s was
the Verilator build, next to the layout flow on the same machine. The
simulation itself took 0.4 s.

::

   scan: 3918 of 3918 cycles shifted, 0 bits differ so far
   scan: chain 32, 1305 flops, 2614 bits compared, 0 differ
   scan: PASS every one of the 40 chains shifts its pattern to scan_out

Bad inputs
----------

Each run changed one input from the passing set, and each exited with
status 1. The two runs that reached the simulation took 422 s and 429 s, and
the others stopped within 5 s.

=================================================  ============================================================================
Bad input                                          Lines printed
=================================================  ============================================================================
Top report with chain 35 at 1304 flops             ``scan: chain 35, 1304 flops, 2615 bits compared, 1291 differ``
                                                   ``scan: FAIL 1291 bits differ``
Netlist copy with the scan input of                ``scan: chain 32, 1305 flops, 2614 bits compared, 1302 differ``
``u_context.age[104]``, second flop of chain 32,   ``scan: FAIL 1302 bits differ``
left open
Netlist copy with ``u_bank1`` scan_in[3] and [4]   ``scan: FAIL u_bank1 chain 3 runs from scan_in[12] to scan_out[11]``
swapped                                            ``scan: FAIL u_bank1 chain 4 runs from scan_in[11] to scan_out[12]``
Netlist copy with ``u_bank2`` scan_in[0] on a      ``scan: FAIL u_bank2 scan_in[0] is not driven from a scan_in pin through``
net of its own                                     ``buffers: net scan_cut_net on u_bank2/scan_in``
Top report whose chain 39 has ``maybe`` for its    ``scan: FAIL unreadable line in .../scan_chains_unparsed.rpt: 39 1306 maybe a b``
output inverter
No partition netlist                               ``scan: FAIL .../no_such_6_final.v is missing or empty``
=================================================  ============================================================================

In the two simulated faults every other chain still passed with 0 bits
differing.

Testbench queue
---------------

The first version of the testbench kept one queue of sent bits for each
chain. Every chain failed on the placed netlist with about half of its bits
differing, although a trace of chain 32 showed every flop passing its
neighbour's value correctly. In Verilator 5.046, pushing into an array of 40
queues in a loop put every chain's bit into the first queue. The testbench
now keeps the sent 40-bit words in one queue, and passed against a
behavioural shift register model before it was run on the netlist again.
The partition's testbench uses the same pattern with eight chains and
passes, so it was left as it is.

Not checked
-----------

The clock tree, hold time and the routed netlist were not covered, since the
simulation has no delays and ran on the placed netlist. The top's own chains
are checked by simulation only, not traced. The partition netlist comes from
the partition's results rather than from the views that the top was built
with, so a partition run after the top's views were copied would be paired
with a netlist the top did not see.
