Run 26: release 1.3 on both levels
===================================

Release 1.3 holds the four engineering changes E1 to E4 (design review, section
Changes after release 1.2). This run finished the partition's layout ECO of
E1, found it wrong, and then laid out both levels anew on the patched RTL, each
in a build folder of its own. The figures below are from 2026-12-23 on this
machine, with 4 threads for every layout stage.

The partition's layout ECO
--------------------------

``make eco-bank`` of commit bc7e6d1 routed the patched nets with the router held
to M2 to M5, below the partition's top layer M6. The router then ripped up
every wire outside that range: 2,311 nets were routed again, not the 85 that the
ECO touched, and the partition's DEF kept 34 M6 segments of its 4,898. The ECO
script now counts the nets whose wiring changed and fails past its budget. On
the M2 to M5 settings it stops with "2311 nets rerouted, over the budget of
120". With the partition's own layers, M2 to M6, it routes 117 nets (79 touched
and 38 neighbours that the router moved), adds no repair cell, and reads +84.3
ps of setup in the partition's own timing, against +102.3 ps for release 1.2
and +69.2 ps before.

Sign-off's equivalence check then failed on that layout::

   FAIL  equiv        5 of 6 items passed, 176 s
           fail registers: 793 of 4794 registers' next states differ from the
           synthesised netlist: u_pipe.c5_kind[0], u_state.pending[0][10], ...

The 793 registers are the pending and poison bits of ways 1 to 3 in every set,
their row copies and ``c5_kind[0]``. Proofs of single nets of the ECO netlist
against the patched RTL found the four hit nets right and
``load_sector_miss`` wrong. Synthesis had folded each way's activity into the
sector tests, since a valid or pending sector implies an active way, so
``sector_pending``, ``load_sector_miss``, ``hit_any`` and ``way_active`` have no
net of their own in the routed netlist. The tests read the tag compare directly
and never pass through the cut hit nets. A cut that reaches every changed path
would re-drive the next state of the 1,024 pending and poison registers. The
cone tool's own check had not seen this. Its shared patterns told the two RTLs
apart at no sink at all, so its comparison was empty. The patterns now give each
register and macro bus a share of ones of its own in 30% of them, and the tool
fails when no sink changes or when a patched sink is unequal. With that, 19
sinks change, and the wrong patch still passes, so the tool's simulation is not
a proof, and sign-off's equivalence check stays the judge.

The partition of release 1.3 is therefore a new run of its flow on the patched
RTL (``make eco-bank-run``). The layout ECO's scripts stay in ``eco/`` and are
not run by ``make signoff`` or CI.

The top
-------

E3's pointer is a new register that joins a scan chain, and E4 adds eight clock
gates ahead of the fill buffer's clock pins, which the clock tree builder has to
place and balance. The top is therefore laid out anew as well (``make
eco-top``), on the partition's new views. Flat timing of both levels then read
one end, ``u_store_buffer.g_slot[2].mask_value[23]``, at -0.1 ps (func) and
-0.7 ps (shift) of hold at FF, from the input ``req1_wmask[23]``, where the top's
own timing saw its hold met. ``make eco-top-hold`` puts one HB1xp67 delay cell
ahead of it on the routed database and writes the final files again.

Results
-------

==================================  ==================  ==================  ==================
Figure                              Release 1.2         Release 1.3         Release 1.3
                                    (partition / top)   partition           top
==================================  ==================  ==================  ==================
Sign-off                            SIGNOFF PASS        SIGNOFF PASS,       SIGNOFF PASS,
                                                        29 passed           30 passed
Setup at SS (sign-off)              +46.0 / +6.9 ps     +42.2 ps            +6.7 ps
Hold at FF (sign-off)               +10.0 / +3.8 ps     +4.3 ps             +4.4 ps
Static drop                         0.29 / 1.73%        0.29%               1.76%
Mutants (all, control)              30 of 30, 20 of 20  30 of 30, 20 of 20  29 of 30, 16 of 20
                                    / 29 of 30, 17 of
                                    20
Power at the workload (estimate)    43.21 / 217.34 mW   44.06 mW            211.08 mW
Fill buffer macros at the workload  23.13 mW            ..                  3.55 mW
Cells at synthesis                  14,561 / 32,253     14,499              32,048
Top cells after routing, without    61,109              ..                  64,044
fill, decap and taps
Top route overflow after the tree   8,558               ..                  9,138
Register clock skew at SS           19.5 / 41.9 ps      31.1 ps (own        45.2 ps
                                                        target 30 ps)
Top clock insertion at SS           402.1 ps            ..                  379.3 ps
==================================  ==================  ==================  ==================

The fill buffer's release 1.2 figure is from ``signoff run signoff/l1d.toml
--only power`` on release 1.2's top as rebuilt here (the four macros' rows of
its ``power/instances.tsv``), and release 1.3's from the top's whole sign-off
run. The eight new clock gates draw 0.01 mW.

The top's whole sign-off run is ``runs/l1d_eco_signoff_verdict.txt`` and the
partition's ``runs/l1d_bank_eco_signoff_verdict.txt``. Both ran with ``--record``,
which wrote their rows of ``runs/signoff.csv``. The top's mutant survivors are
release 1.2's 20, 94, 100 and 108, and a new one, 109: ``way_active[1]`` stuck at
1 in the partition's control. After E1 a way hits only through ``way_current``,
which implies ``way_active``, so that term of the hit is redundant and no test
can kill the mutant. The RTL keeps it.

``runs/l1d_1_3_routed.png`` is the picture that ``make top-images-routed``
drew of release 1.3's routed top (``TOP_BUILD=build/eco/l1d``), scaled to
1,200 pixels and reduced to 256 colours.

``make eco-bench-netlists`` played the extended ``parity``, ``misses`` and
``recycle`` runs on the routed netlists of both levels (``ECO_TOP_NETLIST`` and
``ECO_BANK_NETLIST`` naming release 1.3's), in 519 s::

   eco-bench-netlists: expected failure release-routed parity: a response whose data is another line's
   eco-bench-netlists: expected failure release-routed misses: a read that waits while an entry is free
   eco-bench-netlists: expected failure release-routed recycle: a new global ID that waits past its turn
   eco-bench-netlists: PASS r13-routed parity
   eco-bench-netlists: PASS r13-routed misses
   eco-bench-netlists: PASS r13-routed recycle

The release runs (``signoff run ... --release``) on the same builds give
SIGNOFF PASS, the partition with 30 checks and the top with 31, the record check
passing 19 of 19 on each (``runs/l1d_bank_eco_release_verdict.txt``,
``runs/l1d_eco_release_verdict.txt``).

Not run or not met
------------------

- ``make signoff`` as a whole, from a clean checkout, was not run. Its release
  1.3 steps ran one by one in the working build, as above.
- The latency runs (``make latency-netlists``) on release 1.3's routed
  netlists, and the coupling screen of its layouts.

- The partition's own clock target: skew 31.1 ps at SS against 30 ps
  (``make eco-check-targets-bank``).
