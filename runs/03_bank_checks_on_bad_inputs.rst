Bank partition checks on bad inputs
===================================

Each check that the bank flow adds was run once on an input with a planted
fault, from copies in a scratch folder, and failed as it should. The same
checks pass on the placed partition of ``02_bank_outline_and_channel_grid``.

Placement checks
----------------

``flow/l1d_bank/ci_checks.tcl`` (run by ``make ci-place-bank``) was given a copy
of the functional SDC in which the event outputs' maximum output delay names
``[get_ports {mem_valid mem_kind* no_such_port*}]`` instead of all the event
outputs. Two checks failed and the script exited with status 1. The endpoint
check listed the 62 event outputs left without an output delay
(``mem_alloc[0]``, ``mem_alloc[1]`` and so on):

::

   ci: FAIL constraints match: get_ports no_such_port*
   ci: pass macros legal: 12 macros placed, on grid and track, apart
   ci: pass supply pins: all connected, VDD and VSS grids whole
   ci: pass withdrawn macro: fakeram_256x128 is absent
   ci: 2 checks failed

A copy of the placed database with the tag macro of way 2 moved onto the
macro of way 0 (to x = 80.0 um) gave:

::

   ci: FAIL macros legal: u_tags.u_ram_way2.u_macro is off the site and row grid; u_tags.u_ram_way0.u_macro overlaps u_tags.u_ram_way2.u_macro
   ci: 1 checks failed

Floorplan check
---------------

``scripts/check_floorplan.tcl`` (run by ``make ci-check-floorplan``) was given
two bad inputs. In a copy of the placed DEF the orientation of
``u_data.u_ram_h0_s2.u_macro`` was changed from FN (MY) to N:

::

   floorplan: FAIL data row: u_data.u_ram_h0_s2.u_macro is R0, not MY
   floorplan: 1 checks failed

A copy of the flow settings with ``MAX_ROUTING_LAYER = M7`` gave:

::

   floorplan: FAIL routing layers: MAX_ROUTING_LAYER is M7
   floorplan: 1 checks failed

A third copy of the DEF lost the ``SI`` connection of one scan flop
(``u_event.mem_set[4]``), and ``clk`` was moved 5 um up from the south edge:

::

   floorplan: FAIL pins: clk is off the south edge
   floorplan: FAIL scan chains: chain 7 ends in a stage with 0 scan inputs after 438 flops; chains of 438 to 489 flops; chains hold 3855 of 3906 scan flops
   floorplan: 2 checks failed

All three runs exited with status 1.

Equivalence check
-----------------

In the placed netlist that ``make ci-equiv-bank`` writes, one ``AND2x2`` cell was
changed to ``OR2x2``. The checker reported the netlists not equivalent, named
the event outputs behind the changed cell, and exited with status 1. The
unchanged netlist was proved equivalent to the RTL, with ``scan_en`` held at 0
and the scan outputs left out of both sides.

Not tried on a bad input: an unconnected supply pin, the withdrawn macro in the
database (the withdrawn-macro script has a run record of its own), the pin
layer, the tag cluster's place and the channel blockages.
