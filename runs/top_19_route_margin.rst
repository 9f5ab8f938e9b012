Top run 19: setup margin in the repair on routed wires
======================================================

Run 18 signed off setup with one end missing: ``signoff run --only slack`` read
-2.7 ps at SS from ``u_request_xbar.cmd_install[3]`` through seven inverters
to the partition pin ``u_bank3/wr_install`` (library setup 273 ps in the
partition's view), where the flow's repair on routed wires had left every end
at +7.3 ps or more. The repair kept a setup margin of 5 ps, less than the gap
between the flow's extraction and sign-off's on this path.

``tools/route_eco.tcl`` now repairs to a setup margin of 15 ps. Run 19 is run
18's placement and tree with that repair (the detailed route before it is run
18's, 0 violations).

===============================  ===========  ===========
Figure                           run 18       run 19
===============================  ===========  ===========
flow: setup SS after repair      +7.3 ps      +16.0 ps
flow: hold FF after repair       +18.2 ps     +18.2 ps
sign-off setup, worst            -2.7 ps      +4.8 ps
sign-off hold, worst             met          +10.7 ps
sign-off slack group             35 of 38     36 of 36
cells (SLVT share)               67,710       67,734 (23.33%)
wire length, sign-off            not read     1,605,060 um
power at the workload            not read     218.5 mW
===============================  ===========  ===========

Sign-off figures are ``signoff run --only size,placement,routing,power,slack
--record`` on run 19 (all five passed; the figures are in runs/signoff.csv).
The other groups were not run on run 19 here: the whole run of the clean
``make signoff`` covers them.
