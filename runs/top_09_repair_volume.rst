Top run 09: repair volume, scan clock buffer and the fill buffer's grid
======================================================================

The top of ``runs/top_08_first_signoff.rst`` held 98,332 instances, 66,526
of them buffers and delay cells, against 30,938 cells at synthesis. This run
finds where they came from and removes the largest group. It also puts a
buffer on ``scan_clk`` and redesigns the supply over the fill buffer. Layout
from the floorplan to GDS with ``make gds-top`` on 4 threads (17 minutes),
same synthesized netlist and partition views as top_08.

Cause
-----

Counting the routed netlist of top_08 by the prefix that each repair gives
its cells:

=====================  ========  =========================================
Prefix                 Cells     Inserted by
=====================  ========  =========================================
``load_slew``          32,393    slew and load repair, 39,834 of them at
                                 global route
``hold``               18,144    hold repair
``rebuffer``           8,191     setup repair
``port_hold``          2,656     the input hold padding of the flow
=====================  ========  =========================================

The log of the global-route stage explains the first group::

   [INFO RSZ-9972] Found 29052 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 39834 buffers in 33836 nets.

The router's repair buffers every net that runs into or over a hardened block
against switching neighbours. No sign-off limit asks for it: the slew, load
and fanout limits were met before. The chains it left were the top_08
critical path. ``u_bank3/mem_vtag[22]`` reached the L2 event FIFO at
x = 309 um through 17 buffers of BUFx2 and BUFx3 spaced 37 um apart on the
spine, 780 ps for 450 um.

The tool's own setting turns these repairs off (``tools/pnr_settings.tcl``,
sourced at the floorplan and kept in the database for every later stage).
Crosstalk is therefore neither repaired nor analysed at either level; the
sign-off command does not analyse it either.

The same run also:

- puts a BUFx4 on ``scan_clk`` at its pin, kept through the repairs
  (``flow/l1d/place_finish.tcl``), for ``electrical:port_buffers``;
- gives the fill buffer's macro grid M7 straps at a 2.4 um pitch and connects
  them down to M6 and up to M8 (``flow/l1d/pdn.tcl``). The sign-off drop map
  of top_08 read at most 0.6% up to x = 771 um and 2.5 to 4.9% in the east
  column, where the 7.8 mW that sign-off gives each macro ran along 0.288 um
  M6 straps from M7 straps 10.8 um apart;
- moves the bump map so that each rail has a column of feed points over the
  fill buffer: VDD at x = 31 + 40i um (the last at 791, over the east macros)
  and VSS at x = 11 + 40i um (the last at 771, at the west macros), still every
  40 um in x and y and 20 um apart (``signoff/l1d.toml``). Before, the last VDD
  feed point was 22 um west of the worst macro pin.

Results
-------

=============================  ==================  ==================
Figure                         top_08 (c7bf645)    top_09
=============================  ==================  ==================
buffers at global route        39,834              173
hold buffers, all stages       18,144              14,168
std cells in the netlist       87,496              57,752
SLVT share of those            29.8%               26.2%
overflow after global route    4,662               3,742
setup SS, clock tree stage     -111.3 ps           -140.9 ps
setup SS, global route         -164.3 ps           -128.1 ps
setup SS, final report         -208.2 ps           -97.4 ps
hold FF, final report          -12.3 ps            +3.3 ps
register skew SS, routed       77.8 ps            40.5 ps
mean register arrival SS       491.0 ps           494.5 ps
detailed route violations      11                  11
=============================  ==================  ==================

The 11 router violations are the same as in top_08: eight V6 cuts of VSS at
(36.2, 142.8) um and three M6 spacings from VDD to the grown obstructions of
``u_bank0``. The routed repair could not remove them.

What it decides
---------------

The critical path is now the clock gate of the L2 request registers::

   Startpoint: l2_req_ready (input port clocked by clk)
   Endpoint: u_l2_if.u_request_gate.u_cell
             (rising clock gating-check end-point clocked by clk)

After the clock tree the gate's clock pin arrived at 258 ps, about 230 ps
ahead of its 377 registers, which span 355 um of the strip, and the gates of
the port heads and store slots showed the same (``runs/top_10_clock_gates.rst``
takes this up). The hold repair still spends 2,837 of its 3,748 buffers at the
clock tree stage on scan hops between flops on different clock leaves.

Not checked here: the sign-off command's drop and drc on this layout (the
drop is read in the next record), flat timing and scan shift.
