Sustained rate against bank queue depth
=======================================

The specification asks that the sustained rate under bank conflicts follows the
bank request queue depth, and the queue depth was set to 8 to come nearest the
planned partition size. This run shows the first claim on the RTL of commit
41c5367.

Each depth was built from a clean clone of that commit with only
``QUEUE_DEPTH`` changed in ``rtl/l1d_pkg.sv``, and the bench runs
``test=conflicts`` (four saturated ports, random banks) and ``test=workload``
were run in Verilator at seed 1 (``make -f tb/bench.mk bench
BENCH_RUNS="conflicts workload"``).

=====  ====================================  ==================================
Depth  sustained_loads_per_kcycle            peak_sectors_per_kcycle
=====  ====================================  ==================================
2      2,901 (the run fails its own bound)   4,000
4      3,176                                 4,000
8      3,461                                 4,000
=====  ====================================  ==================================

The rate rises with depth while the conflict-free peak stays at 4,000, so the
queues ahead of the bank allocation do what the specification asks of them.
At depth 2 the ``conflicts`` run fails its bound of 3,000 loads a thousand
cycles. That bound was chosen above the 2,620 that a port blocked by its
head would give, and depth 2 lies close to it. The design is built at depth 8,
where the run passes.

Only one seed was run at each depth, and no run at depth 3, 5, 6 or 7.
