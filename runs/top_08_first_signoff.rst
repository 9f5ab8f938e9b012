Top first full pass: routed, extracted, GDS and the sign-off command
====================================================================

``make signoff-top`` rebuilt the top from synthesis of the frozen RTL on the
views of the partition signed off in ``runs/l1d_bank_signoff_verdict.txt``,
with the spine relief of ``runs/top_07_spine_congestion.rst`` and the routed
repair stage, and ran the sign-off command and the top's own checks on the
result (commit c7bf645). The layout stages took 16 minutes on 4 threads.

Layout
------

===================================  ============  ===========  ==========
Stage                                Setup SS ps   Hold FF ps   Other
===================================  ============  ===========  ==========
placement (placement wires)          -45.7                      overflow 602
clock tree and repair                -111.3        +2.2
global route and repair              -164.3        -0.9         overflow 4,662
detailed route (flow's extraction)   -142.9        -29.9        437 pins over slew or load limits
routed repair                        -208.2        +2.9         31 pins over limits
final report                         -208.2        -12.3
===================================  ============  ===========  ==========

The routed repair is the router's own repair on extracted wires
(``tools/route_eco.tcl``). It mended hold and the slew and load limits, and
lost 65 ps of setup on the way. The detailed route went 13,296, 7,184, 5,241,
3,325, 2,146, 219, 63, 46, 26, 15, 4, 2 and then 0 violations; the final check
left 11 on the supply over partition 0 (eight V6 cuts of VSS and three M6
spacings from VDD to the partition's grown obstructions), which the repair's
routing did not close either.

Clock at SS on the routed wires: registers' mean 491.0 ps, skew 77.8 ps
(27.9 ps on placement wires), partitions -23.2 to +4.3 ps from the mean, the
fill buffer -21.1 to -1.7 ps. Static drop from the bumps at TT, the
partitions at full rate: VDD 2.20% at the cells (worst beside the fill
buffer), 1.46% at the fill buffer, 0.64% at the partition pins; VSS 1.71%.

Sign-off
--------

``signoff run signoff/l1d.toml -j 4`` printed these groups before it was
stopped with the session (``runs/l1d_signoff_verdict.txt``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   FAIL  structure    5 of 6 items passed, 99 s
   fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": req0_vaddr[2], req0_vaddr[3], req0_vaddr[4], req1_vaddr[0], req1_vaddr[1] and 13 more
   PASS  design       14 of 14 items passed, 114 s
   PASS  coverage     4 of 4 items passed, 185 s
   PASS  placement    4 of 4 items passed, 205 s
   PASS  grid         7 of 7 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  crossings    2 of 2 items passed, 378 s
   PASS  bench        15 of 15 items passed, 854 s
   PASS  rtl          6 of 6 items passed, 858 s
   PASS  macros       11 of 11 items passed, 1363 s
   PASS  lvs          7 of 7 items passed, 1458 s
   FAIL  electrical   12 of 13 items passed, 1764 s
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   PASS  parasitics   3 of 3 items passed, 1768 s
   FAIL  slack        35 of 36 items passed, 1771 s
   fail setup/func/SS: -0.17058 ns (at least 0), u_bank3/mem_vtag[22] to u_l2_if.g_bank[3].u_fifo.g_entry[3].value[38]$_DFF_P_/D; 975 of 23527 endpoints miss, by 44.92 ns in all
   PASS  corners      11 of 11 items passed, 1774 s
   PASS  power        4 of 4 items passed, 1973 s
   FAIL  ir           0 of 2 items passed, 3164 s
   fail drop/VDD: 4.934 % (at most 2.4), 34.5 mV at u_fill_buffer.g_slice[3].u_ram.u_macro (789.132, 118.416)
   fail drop/VSS: 3.4881 % (at most 2.4), 24.4 mV at u_fill_buffer.g_slice[3].u_ram.u_macro (789.132, 118.416)
   PASS  routing      6 of 6 items passed, 4849 s
   PASS  gatesim      22 of 22 items passed, 5216 s

Timing by the partition's views at each corner (setup, hold):

=====  ==========  ==========  ==========
Mode   SS          TT          FF
=====  ==========  ==========  ==========
func   -170.6, +22.9  +15.0, +14.6  +91.6, +1.6
shift  +6313.8, +22.9  +6494.0, +14.6  +6588.9, +2.0
=====  ==========  ==========  ==========

The structure failure is 18 request address bits that the specification
leaves unread (the byte in the sector, and the control packet command on ports
1 to 3). They are now listed under ``[[allow]]`` with that reason, and
``signoff run signoff/l1d.toml --only structure`` passes (7 of 7 items, 18
unread inputs listed).

drc had done 50 of its 240 windows after 93 minutes, and mutants and the
constraint audits (exceptions, clocks, constrained, sdc) had not printed.
Those were not judged.

Own checks on the same layout:

- ``make check-targets-top``: aspect 5.30:1 and channels of 7.968 to 8.016 um
  pass, drop from the bumps 2.20% (VDD) and 1.71% (VSS) passes; SLVT share
  27.3% (26,804 of 98,332 cells), insertion 491.0 ps with skew 77.8 ps at SS,
  and skew 77.3 ps at FF fail.
- ``make flat-timing-top`` (``runs/top_flat_timing.txt``): setup -207.7 ps at
  SS in the functional mode, hold -11.1 ps in the functional mode and -4.9 ps
  in shift at FF.
- ``make scan-sim-top``: ``scan: PASS every one of the 40 chains shifts its
  pattern to scan_out``, on the routed top netlist with the four partition
  netlists (32 chains of 599 or 600 flops through the partitions, 8 of 1,305
  or 1,306 in the top), 444 s with the build. The simulation has no delays.

What it decides
---------------

The top now routes and extracts, so the sign-off command and flat timing can
judge it. It does not close timing. Setup misses by 170.6 ps at SS, most of it
on paths across the levels and from the ports: the clock tree waits 491 ps for
the far partitions, so the 5% derates cost about 50 ps on each of those paths,
and the clock gates of the store buffer and the L2 FIFOs take their clock some
250 ps ahead of their registers. Hold meets with the partitions' views but not
flat, by 11 ps. The static drop at the fill buffer is twice the top's share,
which the project's own drop check, with its estimated macro power, did not
show. 66,526 of the top's 98,332 instances are buffers and delay cells, which
is where the SLVT share goes over its limit too.

Not checked here: drc, mutants and the constraint audits of the top's
sign-off run, which had not ended.
