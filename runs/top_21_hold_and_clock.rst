Top run 21: hold padding, the clock trees and the spine's long nets
===================================================================

This run takes the causes that ``runs/top_20_cell_census.rst`` found in the
routed top of release 1.1 (run 19) and judges a fix for each on a layout of
its own, each in a build folder of its own from the same synthesized netlist
and partition views. The constraints are those of release 1.1. The fixes that
held are in the flow from commits a68e834 and a287897; run 21 is the top built
with both on the partition rebuilt with its SLVT tree.

Trials
------

=====  ============================================================  ==========================================================
Trial  Change                                                        Result
=====  ============================================================  ==========================================================
1      signal nets spanning 100 um or more (3,204) kept on M6 and    After placement 49,042 cells against 53,748 and +36 ps;
       M7, and global placement keeping none of its trial buffers    global route overflow before the tree 3,179 against 6,341,
                                                                     but -293 ps there, and the detailed route left 743,147
                                                                     violations ("68487 nets met in far more places than
                                                                     rounds can part"). Not adopted.
2      global placement keeping none of its trial buffers            The placed repair stopped 127 ps short into
                                                                     ``u_bank0/req_store[0]``; routed setup -91.9 ps.
                                                                     Not adopted.
3      global placement keeping only its second pass (overflow       52,596 cells after placement against 53,748: that pass
       0.18)                                                         inserts most of them. Not adopted.
4      the partitions taken off the tree builder's net and given an  The trunk routed on M6 and M7 as asked, and the registers'
       H-tree of SLVT BUFx16f from the root mux (root, centre,       own tree came to 289 ps, but the four clk pins came 273 ps
       one driver between each pair of partitions, a tap under       after the clk pin on placement wires and 288 to 311 ps
       each clk pin), with the register tree's root padded           routed. The registers were padded to 451.8 ps, and
       until the partitions met its mean                             u_bank0 and u_bank1 stood +55.5 and +50.2 ps from their
                                                                     mean, outside the 47.6 ps window. Not adopted.
5      the builder's tree in SLVT cells, the root mux driven         Routed: registers' mean 439.7 ps, skew 31.3 ps, partitions
       straight from the clk pin's buffer, SLVT ICGx4 clock gates,   -6.7 to +35.7 ps; 60,960 cells, of which 7,372 hold and
       and the routed repair's hold margin just under zero           delay cells; overflow after the tree 4,711. Adopted.
6      trial 5 with the HB delay cells free at every stage           Routed mean 422.1 ps, but 7,519 hold and delay cells and
                                                                     5,856 tracks of overflow after the tree, on a placement
                                                                     that the change also moved. Not adopted.
=====  ============================================================  ==========================================================

Causes
------

The setup cells that global placement keeps (13,808 on run 19) are repeaters
of the spine's long nets, not waste: without them the legalized repair cannot
reach the partition pins at the west end (trial 2), and keeping only the later
pass saves 1,152 cells (trial 3). They would become fewer on faster wires, and
the upper layers have the room (trial 1 halved the overflow before the tree),
but 3,204 nets held to M6 and M7 could not be routed in detail. Fewer nets,
chosen by the cut they cross, remain to be tried.

The routed repair padded ends that met hold by 9.6 ps or more before it. With
its margin just under zero it pads none, and the scan hops' hold cells fall
from 5,367 to 1,330 on run 21.

The clock's insertion was set by the partitions, which the builder balances
against the registers: the registers' own tree, without them, came to 289 ps
in trial 4. The partitions' clk pins are 390 um from the root mux at most, and
a buffered M6 wire of that length still took about 200 ps from the mux on
placement wires in trial 4, and 216 to 239 ps routed, since every 100 um costs
some 20 ps of buffer and 20 to 25 ps of wire at SS.
Trial 5 instead shortens every stage: SLVT cells, the two needless leaf
buffers at the clk pin (about 25 ps), and stronger gates. The partition's own
tree in SLVT cells falls from 196.1 to 170.9 ps, which the builder turns into
a shorter top tree.

Run 21
------

Run 21 is the top built from synthesis with ``make signoff-top`` on the
partition rebuilt with its SLVT tree, whose own sign-off run gave SIGNOFF PASS
(29 passed; setup +46.0 ps, hold +10.0 ps, 43.21 mW, drop 0.29%). Its flat
timing met every case, its 40 chains shifted from the pins, and its detailed
route ended with no violations. The cell counts are from ``make census-top``.

=========================================  ==================  ==================
Figure                                     run 19 (release     run 21
                                           1.1)
=========================================  ==================  ==================
standard cells after routing               67,734              61,109
setup cells                                15,904              15,225
hold and delay cells                       12,798              7,209
  of them on scan hops                     5,367               1,330
  on input ports (repair and pads)         5,579               4,811
slew and length repeaters                  1,817               2,012
clock cells                                1,495               1,248
registers' mean insertion at SS            485.1 ps            402.1 ps
register skew at SS, FF                    34.3, 29.5 ps       41.9, 31.4 ps
partitions against the mean, SS            -5.6 to +19.9 ps    -3.6 to +36.0 ps
partition's own tree (slow view)           196.1 ps            170.9 ps
SLVT share (after the swap stage)          23.3%               24.5%
global route overflow after the tree       5,254               8,558
flat timing: setup SS, hold FF (func)      +15.9, +10.5 ps     +14.1, +8.1 ps
sign-off slack: setup, hold                +4.8, +10.7 ps      +6.9, +3.8 ps
=========================================  ==================  ==================

The sign-off slack and power of run 21 come from ``signoff run signoff/l1d.toml
--only design,placement,slack,power,routing,record --record``, which passed
those checks and renewed the top's rows of ``runs/signoff.csv``. Hold at sign-off
is 6.9 ps narrower than on run 19, since the routed repair no longer pads.

Sign-off power at the workload, grouped by ``make power-split-top``:

=========================================  ==================  ==================
Group                                      run 19              run 21
=========================================  ==================  ==================
block                                      218.55 mW           217.34 mW
four partitions (their own runs)           173.44 mW           172.85 mW
top's own share                            45.11 mW            44.49 mW
  fill buffer macros                       23.13 mW            23.13 mW
  registers                                7.61 mW             7.48 mW
  clock network                            6.86 mW             6.37 mW
  repair cells                             6.51 mW             6.57 mW
  other logic                              1.00 mW             0.95 mW
  leakage of standard cells (TT)           0.27 mW             0.28 mW
=========================================  ==================  ==================

The overflow rose, at the same places as before: 3,486 tracks at x = 350 to
400 um and 1,329 at 600 to 650 um, the two ends of the load/store field, on
M2, M4 and M6. The new partition views moved the placement. Trial 5, the same
flow on run 19's placement and partition, had 4,711, so the figure moves by
thousands of tracks with the placement alone, and no fix of this run acts on
it.

Against the targets of this job: the hold and delay cells fell by 44%, short
of half (6,399); the cells are 16,109 over 45,000; the insertion is 21.1 ps
over 381 ps; the overflow is not zero. These stay in ``signoff/pending``.

Power falls by 1.2 mW only: the hold cells were small and toggle little, and the setup
cells, which carry 4.93 mW on the wide buses, stay. Not checked here: the top's whole
sign-off run, which the release run makes.
