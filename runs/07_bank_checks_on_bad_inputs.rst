Bank partition scan shift and target checks on bad inputs
=========================================================

The two scripts that stand beside sign-off for the partition were each run
once on inputs with a planted fault, from copies in
``build/l1d_bank/bad_inputs``, and failed as they should. Both pass on the
layout of ``06_bank_first_signoff``.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.sh`` (``make scan-sim-bank``) builds cell models
from the SS libraries, the project's clock gate model for each gate master of
the netlist, and the macro models, and shifts a random pattern through all
eight chains of the final netlist in Verilator with ``scan_en`` high. Each
chain must deliver its pattern after as many cycles as it has flops,
inverted once for each flop (QN) and for the output inverter that a chain of
odd length ends in. On the real netlist all 8 chains passed (979 or 978 bits
compared each, about 45 s with the build).

In a copy of the netlist the scan input of ``u_issue.c3_data[245]``, the third
flop of chain 5, was tied to 0. The script exited with status 1:

::

   scan: chain 5 cycle 490 scan_out 0, expected 1
   scan: chain 5 cycle 494 scan_out 0, expected 1
   ...
   scan: FAIL 485 bits differ

A copy of the stitching report that gave chain 2 one flop fewer (487) also
failed, on chain 2 alone, since the pattern then arrived a cycle late and
with the wrong polarity.

Targets
-------

``scripts/check_targets.tcl`` (``make check-targets-bank``) was given a copy
of the final DEF with every RVT cell renamed to its SLVT twin and the die
made 40 um wider, a clock report whose SS skew was set to 45 ps, and an IR
report with 0.71% on VDD:

::

   targets: FAIL utilization: 42.7%, core 223.17 um wide against the data row's 182.76 um
   targets: FAIL SLVT share: 16751 of 17405 cells, 96.2% (at most 25%)
   targets: FAIL clock slow: skew 45.0 ps
   targets: pass clock fast: insertion delay 107.7 ps, skew 24.5 ps over 3906 registers, macros -1.5 to +14.0 ps
   targets: FAIL IR drop: VDD 0.71%, VSS 0.27% (at most 0.6%)
   targets: 4 checks failed

With the clock report missing and a file without drop figures in place of
the IR report, the clock and IR checks failed rather than passing empty:

::

   targets: FAIL clock slow: no line for corner slow in the clock report
   targets: FAIL clock fast: no line for corner fast in the clock report
   targets: FAIL IR drop: the IR report has 0 drop figures, not 2 (VDD and VSS)

Both runs exited with status 1.

Not tried on a bad input: an insertion delay over the limit alone and a
macro clock pin off the mean (the same line of the clock check reads them),
and a netlist whose clock gate master has no model.
