Bank partition clock tree and memory clocks
===========================================

This run took the bank partition from global placement through the clock tree
and its repair (``make cts-bank``), on the bank RTL of the day with its first
port changes (13,069 cells and 3,906 flops at synthesis). The tree is built
from the ``clk`` pin with BUFx12f (LVT) cells and a 25 ps skew bound, with
clock wires estimated on M5. The twelve memory clock pins are taken off the
clock net before the tree and hung on the register tree after it. Setup and
hold are then repaired at SS and FF with 10 ps margins, once the constraints
have been read again against the built tree.

Legalization
------------

The first attempt stopped in the flow's detailed placement step, whose
placement check failed: 1,016 end caps and taps stood under the hard placement
blockages over the data macro channels and the gaps between pairs, because the
tap placement ignores blockages. The rows under hard blockages are now cut
before the taps are placed (``flow/common/taps.tcl``), 156 rows under 9
blockages.

Cause
-----

With each memory clock pin hung on the nearest leaf of the register tree, the
data macros landed 48 to 86 um from their leaf drivers. A data macro's clock
pin sits at the north end of its pin edge, 42 um up its channel, and loads
25 fF, so the stub alone held the macro clocks back by up to 111 ps at SS:

::

   corner   registers  mean ps   min ps   max ps  skew ps macro lo macro hi
   slow         3906    186.0    181.5    204.2     22.7    +15.1   +111.3

A late macro clock moves the 50 ps hold check at its inputs further out, and
hold repair inserted 2,888 buffers for 1,949 failing ends. Hanging the pins on
the nearest nets of any level instead brought the macros to the mean, but the
25 fF loads on upper nets held back every register below them (skew 83 ps).

Fix
---

Each memory clock pin now gets a BUFx12f of its own where rows are nearest its
pin: a data macro's in its channel mouth, a tag macro's beside its clock pin
(``flow/l1d_bank/clock_finish.tcl``). The buffer's input is hung on the net of
the register tree that brings the macro's clock pin nearest the registers'
mean arrival at SS. Eight nets are tried for each macro, chosen by their own
arrival and distance, and each try is charged with what it adds to the spread
of the registers' arrivals.

=================================  ==============  ==============
Figure (``4_clock.rpt``, SS)       Nearest leaf    Own buffers
=================================  ==============  ==============
Register mean arrival              186.0 ps        186.7 ps
Register skew                      22.7 ps         21.9 ps
Macro clock pins from the mean     +15 to +111 ps  -2.1 to +8.7 ps
Ends failing hold before repair    1,949           1,570
Hold buffers inserted              2,888           1,319
Worst setup slack after repair     +23.2 ps        +30.0 ps
Worst hold slack after repair      +10.0 ps        +10.0 ps
=================================  ==============  ==============

The hold ends that remain are the input ports' first registers (the queue
entries and the issue stage's C3 registers), whose minimum input delay is 0.
Setup repair took 2,453 cells to other thresholds, mostly back to RVT, so the
SLVT share fell from 6.2% to 1.1% of the cells.

Not checked here: routing, extracted timing and the other sign-off checks,
which follow in the next runs.
