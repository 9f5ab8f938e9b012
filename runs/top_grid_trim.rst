Top grid trimmed over the partitions
====================================

The top's grid (``flow/l1d/pdn.tcl``) has M5 and M6 straps at a 10.8 um pitch
over the whole core, and M7 straps that also cross the four partitions
``u_bank0`` to ``u_bank3``. The partitions are fed only through their own M6
supply pins, which the ``partitions`` grid joins to the top's M7 straps.
``flow/l1d/grid_trim.tcl`` takes the top's own M5 and M6 shapes back out of
the partitions after pdngen. It is meant for the top's POST_PDN hook, ahead of
``flow/l1d/grid_check.tcl``. The runs below used a copy of the PDN-stage
database ``2_4_floorplan_pdn.odb`` and a copy of the routed database
``5_route.odb`` of the same layout run. Inputs, scripts and logs are in
``/var/cache/l1d-build/gridtrim``.

Cause
-----

The partition abstract has M6 opened except where the partition wires, so
pdngen runs each top M6 strap into a partition up to the first obstruction.
It left 91 M6 pieces over the partitions, 51 VDD and 40 VSS, 6 of them
wholly inside, with M5-M6 and M6-M7 vias on them. Some pieces cross a channel
and touch two partitions, so counted once for each partition they are 77 VDD
and 58 VSS pieces partly over a partition and 6 inside. The router then
reported 11 violations:

::

   violation type: Cut Short
       srcs: net:VSS
       bbox = (36.1600, 142.8070) - (36.1600, 142.8390) on Layer V6
   violation type: Metal Spacing
       srcs: net:VDD inst:u_bank0
       bbox = (69.7120, 57.0680) - (69.8720, 57.1320) on Layer M6

The eight cut shorts come from the VSS piece from x = 0 to 36.536 um at
y = 142.94 um, whose wide V6 array (``via6_7_408_288_4_5_78_78``) overlaps the
two thin arrays at its ends. Two of the spacing violations lie on the VDD
strap centred at y = 56.924 um, which overlaps the partitions' south edge by
0.068 um and comes within 0.064 um of the obstructions at y = 57.132 um,
where 0.072 um is needed. The third lies at (80.4, 121.5) um under a VDD piece
that ends inside ``u_bank0``.

Method
------

Each partition gets a keep-out on each of M5 and M6, its box grown by a halo.
The halo is the distance by which the abstract's obstructions on the layer
reach past the partition's edge, plus the layer's spacing for the widest top
strap. The abstract grows the partition wires, so M6 obstructions reach
0.060 um below the south edge, and a 0.288 um strap needs 0.072 um. That
gives 0.132 um on M6 and 0.072 um on M5.

The script then does the following:

1. It stops unless every partition is placed R0 and has M6-M7 vias on its
   pins, and counts those vias per partition and net.
2. It cuts every VDD and VSS wire on M5 or M6 that overlaps a keep-out across
   its full width and keeps the pieces outside. A strap that crosses a
   partition is split, and one that only grazes a keep-out along a partition's
   edge loses that stretch entirely.
3. It removes every supply via with an M5 or M6 layer that overlaps a
   keep-out, unless the via lies within a pin shape of its net on that
   partition. The pins come from the instance's ITerms, so they are placed.
4. It removes the vias next to a cut that have no M5 or M6 metal left.
5. It removes the pieces that no via, pin or wire of their net touches.
6. It counts the pin vias again from the database, and stops with FLW-74 if a
   partition or net lost any. It stops with FLW-75 if a top M5 or M6 wire
   still overlaps a partition.

You source it in the same session, after pdngen and before the grid check:

::

   source $::env(DESIGN_DIR)/grid_trim.tcl
   source $::env(DESIGN_DIR)/grid_check.tcl

The run on the PDN database took about 1 s:

::

   Grid trim: keep-out halo M5 0.072 um, M6 0.132 um
   Grid trim: wires cut back 79, removed 13, removed as floating 6
   Grid trim: vias removed in the keep-outs 594, left without M5/M6 metal 0
   Grid trim: u_bank0 VDD pin vias 289 before, 289 after
   ...
   Grid trim: u_bank3 VSS pin vias 289 before, 289 after
   Grid trim: 0 top M5/M6 wires over the partitions
   Partition supply straps: 136, 0 without a via from M7

The six floating pieces were VDD M6 stubs between the east keep-out of
``u_bank3`` and the M7 strap at x = 771.6 um, whose only via overlapped the
keep-out.

Results
-------

Wires are counted once each by an independent script. A wire is over a
partition if it overlaps the partition's box.

=================================================  ===========  ===========
Item                                               Before       After
=================================================  ===========  ===========
VDD M6 wires over a partition                      51           0
VSS M6 wires over a partition, partly or inside    34 and 6     0
M5 wires over a partition                          0            0
VDD M6-M7 vias inside and across the partitions    1407 and 32  1156 and 0
VSS M6-M7 vias inside and across the partitions    1434 and 8   1156 and 0
VDD M5-M6 vias, whole core                         548          532
Pin vias on each partition and net                 289          289
``check_power_grid`` on VDD and VSS                connected    connected
Router check on the routed database                11           0
=================================================  ===========  ===========

The supply grid was checked with ``check_power_grid -floorplanning`` on the
PDN database and with ``check_power_grid`` on the routed one. Both nets stay
in one piece (PSM-0040). The check does see a loose shape: a lone VDD M6 box
added at (100, 100) um failed with PSM-0038 and PSM-0069.

The router's check (``detailed_route -check_only``) reported the same 11
violations on the routed database as the layout run, and none once the trim
had run on a copy of it. The signal wiring of that database is unchanged, so
this checks the trimmed supply against the partitions but not a new route.

In a DEF written before and after and cut to the window from (33, 140) to
(40, 146) um, the VSS piece and its three V6 arrays are gone. The strap now
ends at x = 5.868 um, west of ``u_bank0``:

::

   before  NEW M6 288 + SHAPE STRIPE ( 0 142940 ) ( 36536 142940 )
           NEW M6 0 + SHAPE STRIPE ( 36332 142940 ) via6_7_408_288_4_5_78_78
           NEW M6 0 + SHAPE STRIPE ( 36144 142940 ) via6_7_32_288_4_1_78_78
           NEW M6 0 + SHAPE STRIPE ( 36520 142940 ) via6_7_32_288_4_1_78_78
   after   NEW M6 288 + SHAPE STRIPE ( 0 142940 ) ( 5868 142940 )

Bad inputs
----------

Each run changed the PDN database before the script was sourced, and each
ended with status 1.

=====================================================  =================================================
Bad input                                              Message
=====================================================  =================================================
``u_bank1`` placed MX                                  ``FLW-0071 partition u_bank1 is placed MX, not R0``
One ``u_bank2`` VSS pin via moved 0.2 um off its pin   ``FLW-0074 grid trim removed vias from the
                                                       partitions' pins: u_bank2 VSS 1``
All 17 vias on one ``u_bank0`` VDD pin strap deleted   Trim passes (272 before and after), then
                                                       ``FLW-0006`` from ``grid_check.tcl``
=====================================================  =================================================

The trim compares its own counts, so a via that was already missing is left
to ``grid_check.tcl``. The trim only stops with FLW-73 if a partition has no
pin via at all on a net.

Not checked
-----------

The layout was not built again, so the hook has not run inside the flow and
the route has not been redone on the trimmed grid. ``drt::check_drc`` with a
box was tried and is not used as evidence, because it reported no violations
in the four windows even on the untrimmed routed database. The static drop
was not analysed again. The trim removed the 16 M5-M6 vias at y = 56.842 um
that joined the north ends of VDD M5 straps to the strap along the partitions'
south edge, so the rows just south of the partitions may see a little more
drop. Sign-off DRC was not run.

Nothing later in the flow runs pdngen, and placement, clock tree synthesis and
routing add no supply shapes. If pdngen runs again, for example after a
``pdngen -reset`` in another hook, you must run the trim again.
