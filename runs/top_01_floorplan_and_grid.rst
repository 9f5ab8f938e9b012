Top floorplan and power grid on a development netlist
=====================================================

The floorplan, pin, macro and grid scripts of ``flow/l1d`` were first run on a
structural netlist written only to develop them: the top's ports, the four
partitions, the four fill buffer macros and a register for each port bit
(9,223 instances). It is not the design and is not in the repository. The
partitions were a temporary LEF-only abstract (185 x 93 um, the partition's
ports on the south edge on M5, M6 supply straps at a 5.4 um pitch) written
from the partition's port list. The strip was 794 x 150 um. Three faults were
found and fixed before the first run on the design.

Cause
-----

Detailed placement stopped (DPL-0033): the end caps of the rows in the 8 um
channels and the 6 um west end lay under the channels' placement blockages
("2752 of them are fixed and lie under a placement blockage"). The stock tap
script cuts rows only 2 um from a macro.

The static drop on VSS was 15.5%. The worst cells sat on the bottom rail in the
middle of the load/store field. That rail lay on the die's south edge, where
the grid placed no via stack up to M5, so the rail was fed only along its own
thin M1 and M2 wires.

The fill buffer macros had the worst VDD drop (17.1 mV, 2.44%). Their supply
pins are M4 bars, and only one core M5 strap crossed each macro.

Fix
---

- ``tapcell.tcl`` cuts the rows 4 um from every macro and drops row pieces
  narrower than 3 um. No rows are left in the channels or the west end, and the
  blockages stay as a guard.
- The core starts 0.54 um (two rows) above the south edge, so the first rail
  is inside the core and gets its via stacks.
- The fill buffer has its own M5 straps (0.12 um at a 1.728 um pitch) joined to
  the M4 pins and to the core M6 straps.
- The M9 straps were moved under the bump feed points: VSS at x = 3 + 8k um,
  VDD at x = 7 + 8k um, with each rail fed every 40 um in x and y and the two
  rails 20 um apart in x.

==============================  ==================  ==================
Figure (development netlist)    Before              After
==============================  ==================  ==================
Detailed placement              DPL-0033            legal
End caps                        3,464               648
VDD worst drop, cells           10.3 mV (1.47%)     12.4 mV (1.77%)
VDD worst drop, fill buffer     17.1 mV (2.44%)     10.1 mV (1.44%)
VSS worst drop, cells           108.6 mV (15.51%)   9.7 mV (1.39%)
Partition pins, worst           5.95 mV (0.85%)     4.53 mV (0.65%)
==============================  ==================  ==================

The drop was solved by the router's own static analysis on the placed
development netlist at the typical corner (0.70 V), with 33 mW in each
partition at its M6 pins, 2 mW in each fill buffer macro and the top's cells
at an input activity of 0.2. The VDD cell figure rose after the change because
the feed points moved with the new strap positions.

Checks
------

The floorplan scripts stop on a wrong outline and on a port left out of the pin
order, and the grid step stops if a partition supply strap has no via from
M7 (``grid_check.tcl``, run after the grid is built). Each was seen to fail
once on a bad input, in a scratch session on the design's databases:

==========================================  ===============================================================
Bad input                                   Message
==========================================  ===============================================================
one fill buffer macro deleted               ``FLW-0001 expected 4 partitions and 4 fill buffer macros, found 4 and 3``
die 20 um wider than the partition row      ``FLW-0002 die is 794.576 um wide, the partition row needs 774.576 um``
die 125 um tall                             ``FLW-0005 aspect 6.20:1 is outside 5:1 to 6:1``
an extra port                               ``FLW-0004 1 ports have no place, first extra_port``
grid built without the partitions' connect  ``FLW-0006 partition straps without a via stack`` (136 of 136)
==========================================  ===============================================================

On the design's grid all 136 partition straps (17 VDD and 17 VSS in each
partition) carry M6-M7 vias.

Not checked here: timing and congestion, which mean nothing on this netlist.
