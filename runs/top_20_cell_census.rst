Top run 20: where the cells and the power of release 1.1 go
===========================================================

This is the baseline of the area and power recovery. It counts the routed top
of release 1.1 (run 19, rebuilt unchanged from commit 6af6d27 in this
session's ``make signoff``: 67,734 standard cells, SIGNOFF PASS) by the cause
that put each cell there, and splits the block's sign-off power. Every later
run of this job is compared with these tables.

Method
------

``make census-top`` runs ``scripts/cell_census.tcl`` on each saved stage of
the top's flow (``3_place``, ``4_cts``, ``5_1_grt``, the routed database before
its repair, and ``6_final``) and ``scripts/cell_census.py`` on the results.
A cell's class comes from the name that each repair gives its cells and, for
the tree, from the net type that the tree builder sets on the nets it drives.
The stage of a cell is the first saved stage that holds it. Each hold and
delay cell of the final stage is given the class of the worst hold path
through its output, read on placement wires in the flow's constraints, where
``scan_en`` is free. A path that ends on a scan input is a shift path, every
other a functional one. Fill, decap and taps are left out, as in the targets.

``scripts/power_split.py`` groups ``power/instances.tsv`` of the top's
sign-off run by the same classes. Each partition counts with the 43.36 mW of
its own sign-off run, as the sign-off command does.

Cells by cause
--------------

==============================  =======  =========  ===============================================
Class                           Cells    Area um2   Stage at which they appear
==============================  =======  =========  ===============================================
synthesis's logic, resized      31,690   6,287.6    placement 30,347, tree 414, global route 929
setup repair (``rebuffer``)     15,904   1,318.2    placement 13,927, tree 1,975
hold repair                     10,431     740.5    tree 1,297, global route 4,386, routed repair 4,727
input hold pads of the flow      2,367     216.0    tree stage
port buffers                     3,180     214.0    placement
slew, load and length repair     1,817     187.9    placement 1,532, global route 285
clock tree (buffers, gates)      1,495     334.4    placement 140, tree 1,355
scan stitching                     594      68.9    placement
tie cells                          256      11.2    placement
all                             67,734   9,378.8
==============================  =======  =========  ===============================================

Of the 13,927 setup cells present after placement, 13,808 come from global
placement itself: its timing-driven passes repair the netlist at an overflow
of 0.3 and again at 0.18, while the cells still overlap, and keep what they
insert (+13.99% and +6.59% of cell area in the log). The legalized repair
after it removed 5,683 buffers and added 6,392. Most are inverter pairs
(INVx1 to INVx4).

Hold and delay cells by path class (12,798):

==============================================  =======  =========
Worst hold path through the cell                Cells    Area um2
==============================================  =======  =========
scan hop between top registers (shift)          5,367    343.9
input port into the top (func), hold repair     3,213    245.8
input port into the top (func), flow's pads     2,366    216.0
register to register (func)                     1,129     91.3
fill buffer macro paths (func)                    376     29.7
partition pin into top registers (func)           308     26.5
scan input port into a chain (shift)               23      2.0
top register to an output port (func)              16      1.4
==============================================  =======  =========

No hold cell serves a path from the top's registers into a partition pin.
The routed repair's 4,727 cells (3,724 of them on scan hops) were inserted
after it found no hold violation: its log says that 3,472 endpoints "meet hold
too narrowly for coupling and variation" and pads them, and that a hold margin
just under zero leaves that out. Before it, the routed hold slack was +9.6 ps.
The input ports need their pads because their minimum delay is 0 ps against
the registers' mean arrival, while the 5% derates of the clock path apart from
the reference count on about 485 ps of insertion.

Power
-----

Sign-off power of the block at the workload, 218.55 mW:

===================================  ==========  ======  ======================
Group                                mW          Share   Cells
===================================  ==========  ======  ======================
four partitions (their own runs)     173.44      79.4%   4 x 43.36 mW
top: fill buffer macros               23.13      10.6%   4
top: registers                         7.61       3.5%   11,109
top: clock network                     6.86       3.1%   1,495
top: repair cells                      6.51       3.0%   33,699
top: other logic                       1.00       0.5%   21,431
top's own share                       45.11      20.6%
===================================  ==========  ======  ======================

The repair cells split into setup 5.06 mW (15,904 cells), slew and length
repair 0.75 mW, hold 0.37 mW, the input pads 0.20 mW and port buffers
0.14 mW. The setup cells are mostly inverter pairs on wide buses that toggle
every cycle of the workload. Leakage of the top's standard cells is 0.27 mW at
the power corner (TT): SLVT 0.238 mW, LVT 0.024 mW, RVT 0.006 mW. Each
partition's 43.36 mW is 37.08 mW of macros, 3.34 mW sequential, 1.99 mW clock,
0.95 mW combinational logic and 1.56 mW leakage.

What it decides
---------------

The largest classes with a cause outside the constraints are the setup cells
that global placement keeps from its early passes, the routed repair's padding
of hold that already met, and the clock insertion, which sets both the input
pads and the hold need of the shift paths. These are the first fixes of this
job.

Not checked here: the classes rest on the names that the repairs give their
cells, and a resized synthesis cell stays in the logic class. The hold path of
each cell is read on placement wires, not the extracted ones.
