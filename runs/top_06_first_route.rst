Top first route: the spine does not route
=========================================

This run routed the top of ``runs/top_05_clock_tree.rst`` (builder-balanced
tree, setup -40.8 ps and hold +2.5 ps after repair on placement wires) with
the flow's global route, its repair, and ten passes of detailed routing.

Global route and repair
-----------------------

After the tree and its 6,382 hold cells, the global route overflowed by
18,852 tracks on 16,173 gcell edges, against 5,807 for the same placement
before the tree (``runs/top_04``)::

   Total          9275937       2634691           28.40%             8 /  3 / 18852
   [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill,
   up to 137% near (417.2, 6.8) um.

The repair on the global routes then read the detours as long wires. It
removed 23,417 buffers, inserted 3,207 for setup and 7,063 for hold, and ended
at -237.2 ps setup (TNS -126,485 ps, 1,331 ends, worst at ``u_bank0/wr_mask[22]``)
and -53.6 ps hold.

Detailed route
--------------

=========  ==========
Pass       Violations
=========  ==========
0          327,006
1          156,789
2          84,006
3          145,287
4          129,140
5          118,695
6          108,615
9          92,688
=========  ==========

The route stopped at the ten-pass limit with 92,688 violations (34,661
end-of-line keep-outs, 28,497 shorts, 15,246 end-of-line spacings, 8,196 cut
spacings). They lie where the global route overflowed: 84% between x = 375
and 475 um and 75% below y = 30 um, on M2 (30,879) and M4 (29,300), that is,
at the west half of the load/store field, where the port buffers, the input
delay cells and the crossbar slices stand under the buses that run along the
spine to partitions 0 and 1.

The final stage then stopped, as it must: the extraction refuses a layout
with shorts (``RCX-0577 17649 faults of the layout; no parasitics are
kept``). No GDS, parasitics or sign-off run came from this route.

What it decides
---------------

The spine as placed asks for more horizontal track than it has, and the hold
cells that the tree's depth calls for at the inputs land in the same place.
Settings of the router do not close that gap. The trials that followed
change the placement and the partition pins (``runs/top_07_spine_congestion.rst``).
