Top scan chains stitched again by clock leaf
============================================

The top has eight scan chains of its own, ``scan_in[32]`` to ``scan_in[39]``
through 1305 or 1306 SDFH flops each to ``scan_out[32]`` to
``scan_out[39]``. ``flow/l1d/scan_chains.tcl`` stitches them after global
placement, before the clock tree exists. The runs below took the placement
``top09_3_place.odb``, built its tree in a scratch session the way the flow's
clock tree stage does (the committed ``clock_prepare.tcl``, the builder with
the flow's options, ``clock_finish.tcl`` with its repair), and compared the
chains as placed with the chains stitched again by
``flow/l1d/scan_restitch.tcl`` at the start of the hook. Timing is on
placement wires in the flow's constraints (``constraints/l1d.func.sdc`` with
``scan_en`` free).

Cause
-----

The placement's chains follow columns of the strip, so consecutive flops sit
on any of the tree's 730 leaves. Of the 10,435 hops from a QN to the next SI,
9,419 change leaf, and each of those carries the skew between two leaves.
Before repair, 776 SI pins had less hold slack than the repair's 5 ps margin,
and the repair put 2,840 of its 3,766 hold buffers on scan paths.

Method
------

The script reads the chains twice, from the stitching report and by tracing
each SI back through buffers and inverters to a QN or a ``scan_in`` pin, and
stops unless both agree. It groups the flops by the net at their CLK pins.
The pins of the top's chains all stand at x = 355 um on the south edge, so
the chains are laid out as bands that leave the pins and come back. The
leaves are split at the pins into whole chains (two west, six east), each
side is cut into one band a chain by the leaves' centres, and each band is
walked outwards along one half and back along the other. Within a leaf the
flops are taken nearest first. The order is then cut into eight chains of
equal length, stitched, and ended at ``scan_out`` with an inverter where the
chain's length is odd, as ``scan_chains.tcl`` does.

A flop's new successor connects to the flop's QN net. Where repair had hung
the old successor on a buffered branch of that net and the branch lies nearer
than the flop, the new successor takes the branch instead (64 flops). Buffers,
delay cells, inverters and ties left driving nothing are removed with their
nets. The chains are traced once more against the intended order before the
report is written. The placement's report is kept as
``scan_chains_placed.rpt``, so that a second run of the clock tree stage,
which starts again from the placement's chains, still finds a report that
matches them.

::

   scan: 8 chains of 10443 flops read, stitched as in .../scan_chains_placed.rpt
   scan: 730 clock leaves, 9419 of 10435 hops change leaf
   scan: 2 chains west and 6 east of the pins at 355.0 um, 728 hops change leaf in the new order
   scan: 64 successors take a branch of the QN net
   scan: 119 cells removed from the old chains (BUF 30 INV 66 HB1 23)
   scan: hops that change leaf, 9419 before, 728 after
   scan: 8 chains written, lengths 1305 1305 1306 1305 1305 1306 1305 1306, in .../scan_chains.rpt

Results
-------

Both columns share the same tree. Hold on the SI pins is counted over both
corners, and its worst path is given at FF.

==========================================  =============  ============
Figure                                      placed chains  by leaf
==========================================  =============  ============
hops that change leaf                       9,419          728
SI pins below 0 ps hold, before repair      308            35
SI pins below 5 ps hold, before repair      776            82
SI hold TNS before repair (ps)              -1,493         -765
worst SI hold at FF before repair (ps)      -42.7          -67.1
setup TNS before repair, SS (ps)            -25,470        -28,926
hold buffers after repair                   3,766          1,669
hold buffers on scan paths after repair     2,840          458
setup WNS after repair (ps)                 -140.9         -142.7
setup TNS after repair (ps)                 -8,567         -8,287
hold WNS after repair (ps)                  0.53           0.74
==========================================  =============  ============

The worst SI hold paths that remain before repair are the eight from the
``scan_in`` pins (-67.8 to -107.5 ps over both corners, the worst at SS),
which now reach their first flop over a short wire and no buffer, and 27 hops
between leaves (-22.2 ps at worst). No hop within a leaf misses its hold
margin. The repair pads the pins and those hops.

The setup TNS before repair rises by 3.5 ns. Most of it comes from about 400
ends of ``u_l2_if.l2_req_wdata`` and ``l2_req_wmask`` behind
``u_l2_if.g_bank[2].u_fifo.count[2]``, whose QN net is on their critical path
and now takes a successor 37 um away (12 ps each). After repair the WNS is
1.8 ps worse and the TNS 280 ps better. Both runs end on the same path, from
the ``l2_req_ready`` pin to the enable of ``u_l2_if.u_request_gate``, which
has no scan flop on it.

The script was also run on ``top09_4_cts.odb``, whose own repair had already
padded the old chains. It removed those cells from the rewired nets
(2,974 cells, of which 2,863 HB delay cells) and left 929 hold buffers in the
rest of the design. It takes about 1 s.

Checks
------

====================================================  ====================================================
Input                                                 Result
====================================================  ====================================================
chain table one flop short (chain 33 at 1304)         ``FLW-0875 ... lists 10442 flops, the netlist has
                                                      10443 scan flops``
SI of ``u_l2_if.lag_ack[4][1]`` left open             ``FLW-0873 ... is left unstitched, its SI is open``
placement netlist, report of an earlier restitch      proceeds with ``scan_chains_placed.rpt``
same, without ``scan_chains_placed.rpt``              ``FLW-0875 scan: chain 32 in the netlist runs 1305
                                                      flops from u_context.age[98]..., the report lists
                                                      1305 from u_l2_if.g_bank[2]...``
====================================================  ====================================================

The netlist after repair, with its rewritten report, was simulated with
``scripts/scan_shift_sim_top.sh`` and the partition netlist the top was built
on. All 40 chains passed, the partitions' included, with 2613 or 2614 bits
compared on each of the top's chains.

::

   scan: chain 39, 1306 flops, 2613 bits compared, 0 differ
   scan: PASS every one of the 40 chains shifts its pattern to scan_out

Not checked
-----------

Nothing here was routed, and sign-off's shift mode was not timed. The new
output inverters stand on their last flops until the detailed placement after
repair in ``clock_finish.tcl``. The ``scan_in`` pins of the top's chains now
drive an SI directly, so ``port_hold.tcl``, which pads only behind a port
buffer, leaves them to repair. Ordering the leaves by their clock arrival, so
that a hop between leaves runs from a later leaf to an earlier one, was not
tried.
