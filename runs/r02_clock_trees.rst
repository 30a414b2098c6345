=============================================================================
r02 SRAM clock pins and the clk_axi tree
=============================================================================

1 Runs
======

Three ways of clocking the SRAMs with the register tree were tried on the
same placement of 55,318 cells, all with a cluster size of 8 and
``-max_skew 0.25``: the first as run 2 of the table of runs, the other two
side by side as run 3. The latencies below are late arrivals at the slow
corner on placement estimates.

1. The SRAM clock pins were taken off the clock net before the tree and
   joined afterwards to the nearest ungated leaf net with room under the
   fanout limit of 8.
2. The SRAM clock pins were left on the clock net.
3. Each SRAM's clock pins were put behind a buffer of their own beside the
   pins before the tree (``sg13g2_buf_4``).

2 Findings
==========

In the first run, few leaves are free of clock gates, and those with room
were far from the SRAMs of cluster 0:

::

    cts: u_bridge0.u_wb_ecc.g_w16.u_sram/B_CLK on clknet_leaf_380_clk_core, driver 549 um away
    cts: u_bridge0.u_wb_lo.g_w32.u_sram/A_CLK on clknet_leaf_246_clk_core, driver 495 um away

So the pins would have been clocked late over long leaf wires, and that
way was dropped. The tree builder of this flow does not put the SRAMs on
a tree of their own. Left on the clock net, they were balanced with the
flip-flops. The buffer in front of each SRAM is treated like a clock gate,
a leaf of the register tree, and also came out balanced.

================ ========================= =========================
Run              SRAM clock pins (ns)      Flip-flops (ns)
================ ========================= =========================
2, on the net    2.414 to 2.539            2.414 to 2.557
3, with buffer   2.163 to 2.272            2.154 to 2.299
================ ========================= =========================

The flow keeps the buffer (run 3). It makes each SRAM one sink of the
register tree whatever the tree builder does with macro pins, and keeps
both ports of an SRAM on one net.

The first run also showed that the tree builder does not balance the two
clocks against each other. clk_axi has 79 flip-flops and got a tree of two
levels, with latencies of 0.354 to 0.356 ns, against 2.099 to 2.233 ns for
the 14,418 sinks of clk_core on up to 13 levels.

Hold repair then padded the crossings by 1.7 ns each (worst hold slack
-1.239 ns at ``u_csr.clear_seen`` before repair, 1,223 and 1,418 buffers
added in two rounds).

3 Fix
=====

After the tree, buffers of the tree's own family (``sg13g2_buf_2``) are
chained behind the clk_axi port, one at a time, until the mean latency of
clk_axi is within half a buffer delay of clk_core's. The chain took 16 to
20 buffers on the netlists seen so far (run 4 and later).

=================================== =========== ===========
Figure (slow corner)                Before      After
=================================== =========== ===========
clk_axi mean latency                0.36 ns     2.08 ns
clk_core mean latency               2.10 ns     2.10 ns
Worst hold slack before repair      -1.239 ns   -0.389 ns
Worst hold slack after repair       +0.10 ns    +0.09 ns
=================================== =========== ===========

4 After routing
===============

The first routed databases (runs 15 and 16) passed the clock check, but
with a skew of 0.405 and 0.492 ns over both trees, against 0.145 ns at
placement. In run 16 the earliest sinks were SRAM clock pins, at 1.81 to
1.96 ns against 2.0 to 2.3 ns for the flip-flops. The tree builder starts each
SRAM's buffer early, as it does a clock gate that has a subtree behind it,
and it had also copied the buffer of every two-port SRAM, one for each
port, so that the two clock pins of one SRAM sat on separate nets.

The flow now delays every buffer that drives SRAM clock pins in the same
way as clk_axi, with buffers of the tree's family in front of it until
the SRAM pins meet the mean of the flip-flops at placement. Run 17 did this
per SRAM rather than per buffer, and so delayed only one port of each
two-port SRAM (A_CLK at 2.16 to 2.29 ns, B_CLK still at 1.81 to 1.93 ns,
skew 0.480 ns). Run 18 delays each buffer on its own.

The table gives the clock check of the routed runs, at the slow corner
on extracted wires, over all 14,536 sinks.

========= =============== ============ =================================
Run       Insertion delay Skew         Earliest sinks
========= =============== ============ =================================
15        2.444 ns        0.405 ns     flip-flops of bridge 1
16        2.301 ns        0.492 ns     SRAM clock pins, 1.81 ns
17        2.294 ns        0.480 ns     B_CLK pins, 1.81 ns
18        2.267 ns        0.316 ns     flip-flops of bridge 1
19, 21    2.362 ns        0.385 ns     flip-flops of the control block
========= =============== ============ =================================

5 Clock check
==============

``scripts/clock_report.tcl`` measures every sink of both trees, the 16
SRAM clock pins included. On this tree at placement it gave 14,513 sinks,
an insertion delay of 2.299 ns and a skew of 0.145 ns, and passed. Run with
a skew limit of 0.1 ns, below the measured figure, it failed as it must:

::

    clock_report: skew 0.145 ns is over 0.100 ns
    clock_report: insertion 2.299 ns (limit 3.000), skew 0.145 ns (limit 0.100), 1 faults

and the run ended with exit code 1.
