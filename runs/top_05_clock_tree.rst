Top clock tree: partition trunk against the builder's own balancing
===================================================================

These runs built the top's clock tree on the placement of the synthesized top
(30,938 cells) with the partition views of the routed ``l1d_bank`` (insertion
delay 200.1 ps at SS and 120.4 ps at FF from the views' max_clock_tree_path),
and then repaired setup and hold at SS and FF together (``make cts-top``,
about 3.5 minutes on 4 threads). Arrivals are those of
``scripts/clock_report_top.tcl`` on placement wires. A partition's offset is
its clk pin arrival plus its view's insertion delay, less the mean arrival at
the top's registers, so 0 is balanced.

Cause
-----

The first hook took the four partition clk pins and the eight fill buffer
clock pins off the tree, built the register tree alone (mean 322.6 ps, skew
32.0 ps at SS), ran a trunk of BUFx16f buffers every 50 um from the root mux
to each partition, and hung each fill buffer macro on a net of the register
tree chosen by arrival. Two faults showed:

- The fill buffer's buffers were hung on nets high in the tree
  (``clknet_0`` among them), 200 um away. The long branches delayed every
  register below them, and the registers' skew grew from 32 to 171 ps.
- The trunk is bound by its wire. Each 100 um stage took about 68 ps on the
  estimated M4 and M5 wires, so the far partition's clk pin arrived at
  337 ps, and with its view's 200 ps it stood 209 ps behind the registers.
  A longer stage (100 um) was no faster than two short ones.

The tree builder, given the partition pins and the fill buffer as sinks,
balances each partition against its view's insertion delay. With the same
placement it put every partition within 17 ps of the registers, at the cost
of a later tree: the registers wait for the far partition.

Fix
---

``flow/l1d/clock_prepare.tcl`` now only removes the planned partition latency,
and the tree builder takes every sink. The trunk script was removed.

================================  =======  ======  ================  ===========  ========  ========
Tree                              mean ps  skew    partitions ps     fill ps      setup ps  hold ps
================================  =======  ======  ================  ===========  ========  ========
trunk 50 um, fill on any net      368.4    170.7   -2.9 to +190.2    +8 to +131   -67.5     -163.0
trunk 100 um, fill within 60 um   328.3    50.1    +0.4 to +209.1    +65 to +115  -76.8     -61.9
builder, no insertion delay       458.9    139.4   +122.8 to +128.8  -78 to -70   not run   not run
builder, every sink (kept)        571.9    17.6    -8.0 to +1.8      +1 to +4     -40.8     +2.5
================================  =======  ======  ================  ===========  ========  ========

All figures at SS. The third row is a trial session without repair; setup and
hold are after repair. The kept tree at FF: mean 352.9 ps, skew 24.0 ps,
partitions -1.3 to +3.4 ps. Its repair added 3,443 hold buffers and 2,939
delay cells behind the input ports (``flow/l1d/port_hold.tcl``), and left
setup at -40.8 ps with a TNS of -1,972.6 ps on placement wires.

What it costs
-------------

The tree is 572 ps deep at SS, 60% of the period. The 5% derates take about
a tenth of each unshared clock path, so paths between the partitions and the
top and every port path lose some 50 ps to them. The input ports' hold
(minimum delay 0 against the registers' mean) needs about 50 to 70 ps at FF
for the same reason, which is where the delay cells at the inputs come from.
A faster partition trunk, on wider wires of M6 and M7, was not tried.
