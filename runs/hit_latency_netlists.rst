Load hit latency on the netlists
================================

An uncontended load hit must take 6 cycles from the edge that accepts it at
a port to the edge that presents its response. ``make latency-netlists``
checks this on the RTL and on every netlist of both levels with the short
``latency`` run of the testbench (``tb/README.rst`` describes the target and
its cases). The latency monitor reads only the pins of ``l1d`` and the L2
interface, so it needed no change for netlists.

The top's results were being rebuilt during this work, so the netlists were
the frozen copies in ``/var/cache/l1d-snap/netlists_top08/``: the top of
commit c7bf645 (``l1d_synth.v``, ``l1d_routed.v``) and the partition of
commit 8794cbd (``l1d_bank_synth.v``, ``l1d_bank_routed.v``). The routed
partition copy is the same file, byte for byte, as the top's
``build/l1d/abstract/l1d_bank.v``, so it stood in for ``LATENCY_TOP_BANK``
in both top cases. The RTL has not changed since 8794cbd.

::

   S=/var/cache/l1d-snap/netlists_top08
   make latency-netlists LATENCY_BANK_SYNTH=$S/l1d_bank_synth.v LATENCY_BANK_ROUTED=$S/l1d_bank_routed.v \
       LATENCY_TOP_SYNTH=$S/l1d_synth.v LATENCY_TOP_ROUTED=$S/l1d_routed.v LATENCY_TOP_BANK=$S/l1d_bank_routed.v

Results
-------

Verilator 5.046, seed 1, random start, three jobs, on a machine shared with
a sign-off run and the top's layout. The build time includes the cell
models where a case built them. The run time is the one Verilator reports.
Every case ran 1,212 cycles and timed 52 uncontended hits (48 of the run's
own and 4 of the closing probe), with no instance leaving out a pin.

=============== ======================= ============================= ================ ======= =========
Case            Top                     Partition                     Hit latency      Build   Run (s)
                                                                      (cycles)         (s)
=============== ======================= ============================= ================ ======= =========
``rtl``         RTL                     RTL                           6                32      0.25
``bank-synth``  RTL                     ``l1d_bank_synth.v``          6                154     0.77
``bank-routed`` RTL                     ``l1d_bank_routed.v``         6                247     0.75
``top-synth``   ``l1d_synth.v``         ``l1d_bank_routed.v``         6                352     2.60
``top-routed``  ``l1d_routed.v``        ``l1d_bank_routed.v``         6                483     1.26
=============== ======================= ============================= ================ ======= =========

The five cases took 21 minutes together. During that run, someone else's
uncommitted change to ``rtl/l1d_l2_if.sv`` appeared in the shared checkout.
The three cases that read ``rtl/`` were therefore run again from an export
of commit 3846668, and the table gives those runs. Their figures were the
same as in the first run. The netlists hold 14,573 instances (synthesized
partition), 19,050 (routed partition), 30,938 (synthesized top) and 98,340
(routed top), so the routed top with its four partitions comes to about
175,000. Most of the build goes to Verilator's own
conversion (361 s of the routed top's 483 s). On the synthesized
partition, the C++ compile took 68 s without optimization and 246 s with
Verilator's default.

::

   latency: top-routed [870] phase latency probe
   latency: top-routed FIGURE hit_latency_cycles 6
   latency: top-routed BENCH PASS
   latency: top-routed ran 1212 cycles in 3 s, 486 s in all
   latency: PASS top-routed hit_latency_cycles 6
   latency-netlists: 1257 s
   5 passed, 0 failed

The programs of the RTL and of the routed top were also run at seeds 2 to 4
and from a zero start, and gave 6 cycles and ``BENCH PASS`` each time. The
routed top's program also passed all eleven runs of ``make bench`` at seed
1, in 101 s (peak 4,000 sectors a thousand cycles, sustained 3,461 loads a
thousand cycles, hit latency 6 in each).

The check on bad inputs
-----------------------

Three bad inputs went through the target in one call, with
``LATENCY_DIR=build/latency/bad-run``. The two netlists were made from the
frozen copies and kept in ``build/latency/bad/``.

- ``bank-synth`` on ``l1d_bank_late.v``, the synthesized partition inside a
  wrapper that holds ``rsp_valid``, ``rsp_port``, ``rsp_tag``, ``rsp_data``
  and ``rsp_status`` one more cycle
- ``bank-routed`` on ``l1d_bank_noclock.v``, the synthesized partition with
  the clock of the ``rsp_valid`` register tied low
- ``top-synth`` on a top netlist that does not exist

::

   latency: FAIL bank-synth the run failed with code 1, see build/latency/bad-run/bank-synth/run.log
   latency: FAIL bank-routed the run failed with code 1, see build/latency/bad-run/bank-routed/run.log
   latency: FAIL top-synth netlist build/latency/bad/l1d_missing.v is missing or empty
   0 passed, 3 failed
   make: *** [tb/latency.mk:28: latency-netlists] Error 1

Both partition faults were caught first by the slot assertion of the top's
RTL (``l1d_response_xbar.sv:309``, a bank response outside its reserved
slot). The latency monitor did not see them, because the top drops a late
bank response. With assertions off (``+verilator+noassert``), the late
partition ran into the watchdog with 16 hits unanswered.

A late response at the top's pins is what the monitor times. A wrapper
around the synthesized top that holds the sixteen ``rsp{p}_*`` outputs one
more cycle failed its case as follows.

::

   [300] ERROR port 0 tag 10: uncontended load hit took 7 cycles, expected 6
   [324] ERROR port 0 tag 11: uncontended load hit took 7 cycles, expected 6
   BENCH FAIL latency: 9 errors, stopped after too many errors
   latency: FAIL top-synth the run failed with code 1, see build/latency/bad-run/top-synth/run.log
   0 passed, 1 failed

What went unchecked
-------------------

- The default paths in ``build/`` were not run, because the top was being
  rebuilt there.
- The netlists are simulated without delays and in two states. Clock skew,
  hold and unknown values are left to timing sign-off and the four-state
  check. The bench samples the pins on the pin clock, while the netlist's
  registers run on the buffered tree. Every case gave the RTL's figure, so
  the zero-delay tree did not move a response by a cycle.
- ``scan_en`` and ``test_mode`` are held low in the latency run. The
  synthesized partition has no scan registers.
- A partition with a late response is caught only by the top's RTL
  assertion, or by the watchdog in a top case. No case reports it as a
  latency of 7.
- The synthesized top ran only with the routed partition netlist that the
  top was built on, never with the synthesized partition.
- The run times 52 hits, on every port and bank but not on every set,
  sector or way.

Release run
-----------

``make latency-netlists`` with its default netlists, on the layout of release
1.0 (run 14, the top that commit b072792 builds, with the L2 request queue and
the port enables in its RTL) and the partition of commit 8794cbd, at seed 1 on
3 jobs:

============  ============================================================  ======  =======
Case          Netlist                                                        Cycles  Time
============  ============================================================  ======  =======
rtl           RTL of b072792                                                 6       56 s
bank-synth    partition's synthesized netlist in the top's RTL               6       216 s
bank-routed   partition's routed netlist in the top's RTL                    6       244 s
top-synth     top's synthesized netlist with the routed partition netlist    6       332 s
top-routed    top's routed netlist with the routed partition netlist         6       424 s
============  ============================================================  ======  =======

It printed ``5 passed, 0 failed``. As before, the netlists run without delays
and in two states.

Release 1.1
-----------

``make latency-netlists`` with its default netlists, in the clone of the clean
``make signoff`` of commit b8ce73f (release 1.1), on the netlists that run
built: the top of run 19 and the partition that it rebuilt, at seed 1 on 3
jobs, beside the partition's release run, from 12:15 to 12:22 UTC on
2026-12-22:

============  ============================================================  ======  ===========
Case          Netlist                                                        Cycles  Time in all
============  ============================================================  ======  ===========
rtl           RTL of b8ce73f                                                 6       14 s
bank-synth    partition's synthesized netlist in the top's RTL               6       65 s
bank-routed   partition's routed netlist in the top's RTL                    6       83 s
top-synth     top's synthesized netlist with the routed partition netlist    6       132 s
top-routed    top's routed netlist with the routed partition netlist         6       164 s
============  ============================================================  ======  ===========

Each case ran 1,214 cycles, two more than at release 1.0, since the L2 fill is
registered at the pins. It printed ``5 passed, 0 failed`` in 458 s. As before,
the netlists run without delays and in two states.

Release 1.2
-----------

``make latency-netlists`` with its default netlists, in the clone of the clean
``make signoff`` of commit ae85e1a (release 1.2), on the netlists that run
built: the top of run 21 and the partition with its SLVT tree, at seed 1 on 3
jobs, beside both levels' release runs, from 22:56 to 23:15 UTC on
2026-12-22:

============  ============================================================  ======  ===========
Case          Netlist                                                        Cycles  Time in all
============  ============================================================  ======  ===========
rtl           RTL of ae85e1a                                                 6       36 s
bank-synth    partition's synthesized netlist in the top's RTL               6       164 s
bank-routed   partition's routed netlist in the top's RTL                    6       247 s
top-synth     top's synthesized netlist with the routed partition netlist    6       329 s
top-routed    top's routed netlist with the routed partition netlist         6       359 s
============  ============================================================  ======  ===========

Each case ran 1,214 cycles, as at release 1.1. It printed ``5 passed, 0
failed`` in 1,135 s, longer than at release 1.1 because the release runs
shared the machine.
