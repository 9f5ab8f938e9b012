===============================
Zeolite-L1D integration notes
===============================

Zeolite-L1D is a strip 150 um tall that you place between the load/store unit
and register file on its south side and the texture unit on its north side.
The L2 network stop lies beyond its east end. Its length follows from the
partition width, about 795 um with the partition of the latest routed layout
(``runs/05_bank_route_and_pair_gaps.rst``). The exact outline comes with the
top's GDS. The block is one hard macro for you, with four bank partitions and
52 SRAM macros inside it, one clock at a time and one supply pair. The ports
and their rules are in the interface document, and the design is in the
specification.

Views handed over
=================

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - View
     - Level
     - Content
   * - LEF abstract
     - ``l1d_bank``
     - Outline, signal pins on M5 along the south edge, M6 supply straps as
       pins, obstructions on M1 to M6.
   * - Liberty
     - ``l1d_bank``
     - Timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), one corner a file.
   * - GDS
     - ``l1d``
     - The whole block, with the partitions and the macro cells merged.
   * - Netlists
     - both
     - Routed netlists of ``l1d`` and ``l1d_bank``.
   * - SPEF
     - both
     - Extracted parasitics of each level at each corner.
   * - SDC
     - both
     - One file for each mode, ``func`` and ``shift``, at each level, with a
       file of port drivers that is left out where timing views are written.
       The files source the sign-off command's ``sdc.tcl`` to count the port
       budgets from the mean clock arrival at the registers.
   * - Kit set-up script
     - both
     - ``scripts/kit_setup.sh`` copies the ASAP7 platform for the build and
       removes the withdrawn ``fakeram_256x128`` from it.

The partition's views are written from its routed layout for the top's flow.
No view of the top exists yet, and none of the views is signed off.

Partition pins and budgets
==========================

You need this section only if you time or route against the partition
abstract. The partition has 892 signal pins on M5 along its south edge, in the
order of the spine from west to east: the four port request buses, the bank
command, the controls of the write-data and install bus and of the response
bus, the data of both buses interleaved by byte (``wr_mask[k]``,
``wr_data[8k+7:8k]``, ``rsp_data[8k+7:8k]`` for k from 0 to 31), the event bus,
the sweep controls and the scan pins, with ``clk`` and ``rst_n`` in the middle
of the row. The abstract blocks M1 to M5 over the whole partition and M6 only
where the partition has M6 wires, vias and supply straps. The write-data and install bus no longer carries an install tag or
local number. The pins ``wr_vtag[34:0]`` and ``wr_number[3:0]`` are gone, since
a primary fill now writes its tag entry from its allocation register. An
abstract that still has them is out of date, and the top leaves its 156 inputs
(four partitions of 39) open against it.

Every partition pin has an input or output delay of 400 ps in the functional
mode and 3 ns in shift, counted from the mean clock arrival at the partition's
registers. The specification derives the split in its section Timing budgets.

Pins
====

South edge
----------

The load/store pins form one field of 2,532 pins, centered under ``u_bank2``.
The pins alternate between M3 and M5 at a pitch of 0.096 um, so the field is
about 243 um wide. From west to east the field holds these groups:

1. the byte groups of bytes 0 to 15, in ascending order
2. the control pins of port 0, then of port 1
3. ``clk``, ``scan_clk``, ``rst_n`` and ``test_mode``
4. the control pins of port 2, then of port 3
5. the byte groups of bytes 16 to 31, in ascending order

The byte group of byte *b* holds the data pins of the four ports for that byte,
port 0 first. For each port *p* they are, from west to east:

- ``req{p}_wdata[8b]`` to ``req{p}_wdata[8b+7]``
- ``rsp{p}_data[8b]`` to ``rsp{p}_data[8b+7]``
- ``req{p}_wmask[b]``

A byte group is 68 pins. The control pins of port *p* are, from west to east,
with every bus in ascending bit order:

- ``req{p}_valid``, ``req{p}_ready``, ``req{p}_op[1:0]``
- ``req{p}_tag[7:0]``, ``req{p}_gid[15:0]``, ``req{p}_vaddr[48:0]``
- ``rsp{p}_valid``, ``rsp{p}_tag[7:0]``, ``rsp{p}_status[1:0]``

The load/store unit must place its own pins in the same order, so that each
byte of every port meets its pins without crossing.

The scan pins are on the south edge too, on M5. Each partition's chains have
their block pins straight under the partition's own scan pins, so that
``scan_in[8b+k]`` and ``scan_out[8b+k]`` of partition *b* sit under bank *b*.
``scan_en`` and the top's chains, ``scan_in[39:32]`` and ``scan_out[39:32]``,
stand just west of the load/store field at a pitch of 0.192 um, ``scan_en``
first and then the input and output of each chain in turn.

East edge
---------

The L2 pins are on the east edge. The fill pins are on M6 beside the fill
buffer macros, within the height of the partitions. From south to north they
are ``l2_fill_valid``, ``l2_fill_ready``, ``l2_fill_id[5:0]``,
``l2_fill_perm[1:0]``, ``l2_fill_err`` and ``l2_fill_data[255:0]``.

The L2 request pins are within the spine, from 1 um above the south edge to
1 um below the partitions, alternating between M4 and M6. From south to north
they are ``l2_req_valid``, ``l2_req_ready``, ``l2_req_op``, ``l2_req_id[5:0]``,
``l2_req_gid[15:0]`` and ``l2_req_addr[43:0]``, followed by 32 byte groups.
The group of byte *b* is ``l2_req_wdata[8b]`` to ``l2_req_wdata[8b+7]`` and
then ``l2_req_wmask[b]``. Every bus is in ascending bit order.

Supply
======

The block has one supply pair, VDD and VSS, and uses M8 and M9 for power only.
Its signals stay on M1 to M7. Feed each rail from your bumps onto the block's
M9 straps every 40 um in x and in y. The block's share of the static IR drop
assumes that feed. The drops inside the block are split between the partitions
and the top as given in the specification, and the block's power is estimated
there.

Clock and reset
===============

Drive ``clk`` from the core clock at the period of the specification, section
Clocking, and ``scan_clk`` from the tester clock at its shift period. Both enter
at the middle of the south field. The block has no other clock, no generated
clock and no asynchronous input. The port budgets count from the mean clock
arrival at the block's registers, so your clock tree must bring the
neighbors' registers to the same mean arrival. The netlists and SPEF give the
block's insertion delay.

``rst_n`` is synchronous to ``clk`` and is timed like the other load/store
pins. Keep ``clk`` running while it is low, and hold it low for at least one
rising edge. Reset the L2 network stop together with the cache, because a fill
for a read sent before the reset must never arrive after it. The cache keeps
accepting requests for a few cycles after ``rst_n`` falls and drops them, and
its ready outputs rise some cycles after ``rst_n`` rises. The interface
document gives both counts, and your logic must wait for ready.

Modes
=====

========= ============= =========== ============ ======================================
Mode      ``test_mode`` ``scan_en`` Clock        Use
========= ============= =========== ============ ======================================
``func``  0             0           ``clk``      normal operation
``shift`` 1             1           ``scan_clk`` loading and unloading the 40 chains
========= ============= =========== ============ ======================================

Change ``test_mode`` only while both clocks are stopped, since it switches the
clock root. A scan test leaves the cache in an arbitrary state, so assert
``rst_n`` in ``func`` mode before normal operation. Capture cycles run with
``test_mode`` high and ``scan_en`` low on ``scan_clk``.

What is and is not signed off
=============================

Sign-off has not passed at any level yet. The README keeps the table of
targets and measured results.

- The partition's one sign-off run (``runs/06_bank_first_signoff.rst``) failed.
  Its layout passed timing, clocks, placement, routing, DRC and LVS, and after
  a fix of the scan buffer names also equivalence, structure, crossings,
  parasitics, power and IR. The gate simulation and the RTL check still
  failed, and its netlist has the queue at depth 4, so the partition at
  depth 8 must be rebuilt and run again.
- The top has not been through sign-off. Its only placement and global route
  (``runs/top_03_route_first_placement.rst``) were of an earlier netlist of
  44,574 cells, which overflowed the spine and missed setup. The top of
  commit 41c5367 has been synthesized but not placed.
- Flat timing across both levels, the scan shift simulation of the top and the
  four-state simulation after reset have not been run.

Until those results exist, these points stay open:

- Every size, power and timing figure in the specification that is not named
  by a run or a commit is an estimate.
- The macro timing comes from abstract models with a typical view only, which
  take a 10% derate, so every timing figure is an estimate.
- Capture with ``test_mode`` high and ``scan_en`` low is not timed as a mode of
  its own.
- The IR analysis of the block assumes the feed pattern above, not your bump
  map.
