Top clock insertion: three attempts against the 381 ps target
=============================================================

The top's own target puts the mean clock arrival at its registers at 381 ps
at SS (40% of the period, ``scripts/check_targets_top.tcl``). The tree builder
balances the top's registers to the partitions' registers, so the mean is the
arrival at a partition's ``clk`` pin plus the partition's own tree (196.1 ps
at SS in its timing view). Run 17 read 495.3 ps after the tree, run 18 489.7
ps after the tree and 485.1 ps routed. The trunk from the root mux in the
middle of the strip to the four ``clk`` pins takes 270 to 325 ps of that.

Each attempt below is a trial session of the clock tree stage on a saved
placement, with the repair that follows it, read with
``scripts/clock_report_top.tcl`` (or the partition's clock report) on
placement wires. None changes the committed flow.

Attempt 1: clock wires priced as M7
-----------------------------------

``set_wire_rc -clock -layer M7`` in place of M5 built the same tree to the
picosecond. The builder says why: "Clock trunks are priced by the layers on
which they will be routed, not by set_wire_rc -clock" (EST-0326).

Attempt 2: the trunk on M6 and M7
---------------------------------

``set_routing_layers -clock M6-M7`` ahead of the tree, so that the builder
prices and the router lays the clock on the two upper layers (12 and 13 ohm/um
against 19 on M5), whose wires the tree builder already gives a non-default
rule. On run 17's placement the registers' mean fell from 495.3 to 482.8 ps,
and the ``clk`` pins from 304 to 324 ps to 275 to 293 ps. Skew 24.9 ps,
setup +7.4 ps and hold +6.7 ps after the repair.

Attempt 3: SLVT tree cells, at both levels
------------------------------------------

The tree's cells were LVT (BUFx16f, BUFx12f and BUFx8). With their SLVT twins
and the trunk on M6 and M7, run 18's placement gave a registers' mean of
467.7 ps against 489.7 ps, skew 23.2 ps, setup +10.4 ps and hold +9.3 ps after
the repair. The partition's own tree with SLVT BUFx12f, on its saved
placement, fell from 208.8 to 173.7 ps at SS (skew 18.2 ps, setup after
repair +18.9 ps against +28.7 ps), which would take about 35 ps more off the
top.

Result
------

=====================================================  ===========  ==========
Tree                                                   mean at SS   target
=====================================================  ===========  ==========
run 18, as built (LVT cells, clock on M4 to M7)        489.7 ps     381 ps
trunk on M6 and M7 (run 17 placement)                  482.8 ps
trunk on M6 and M7, SLVT cells (run 18 placement)      467.7 ps
the same with the partition's SLVT tree (estimate)     about 433 ps
=====================================================  ===========  ==========

Together the attempts leave the target about 50 ps away. What limits it is
the trunk: on M6 and M7 with SLVT cells it still takes 268 to 277 ps from the
root mux to the ``clk`` pins, up to 390 um away, before the partition's own
174 ps. The target stays in signoff/pending with run 18's routed 485.1 ps.
The attempts were not adopted: together they change both levels' layouts and
the partition's sign-off, for about 50 ps that do not reach the target.
