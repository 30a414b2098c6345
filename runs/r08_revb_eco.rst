=============================================================================
r08  Run 24, revision B by ECO
=============================================================================

1 Timing before repair
======================

Before any repair was written, revision A's routed database was timed with
the revision B constraints, first with the pins where they were and then
with the memory link pins moved north and their 190 nets routed again
(``eco/route_pins.tcl``, nothing else changed). The timing is the ECO
scripts' own, on wires extracted with the platform's rules at the slow and
fast corners. Every endpoint within 1 ns of failing was grouped by the
interface of its port, or else by the unit of its end register.

================================ ============ ============ ============ ============
Group, worst slack               Revision A   A with B     B pins       After the
                                 constraints  budgets      moved        ECO
================================ ============ ============ ============ ============
Setup, memory link ports         above 1 ns   +0.893 ns    +0.034 ns    +0.221 ns
Setup, core ports                above 1 ns   above 1 ns   above 1 ns   above 1 ns
Setup, worst internal            +0.241 ns    +0.241 ns    +0.241 ns    +0.271 ns
Hold, fast, memory link ports    +0.098 ns    +0.098 ns    +0.164 ns    +0.164 ns
Hold, fast, core ports           +0.079 ns    +0.079 ns    +0.079 ns    +0.079 ns
Hold, fast, worst of all         +0.043 ns    +0.043 ns    +0.043 ns    +0.043 ns
Failing endpoints, any corner    0            0            0            0
================================ ============ ============ ============ ============

No endpoint failed at either corner in any of the four cases, so the
failing endpoints by interface are zero everywhere. The core ports lose
0.85 ns to the larger budget and keep more than 1 ns, because each of them
is registered at the pin behind a port buffer. The memory link loses its
margin to the 942 um of extra wire. The worst moved path was::

    u_mem_link.mem_wd_data[9]/Q    sg13g2_sdfrbpq_1   0.81 ns, slew 0.67 ns
    rebuffer4965/X                 sg13g2_buf_1       1.01 ns, slew 1.02 ns
    output35789/X                  sg13g2_buf_1       1.44 ns, slew 1.55 ns
    mem_wd_data[9] (out)                              slack +0.034 ns

The wire is driven by the small port buffers that revision A's repair left
on a short net. Buffers or larger drivers on the moved nets serve, and no
port flip-flop needs to move. The ECO therefore repairs by sizes and buffers
only, with cell moves, logic restructuring and cloning turned off and every
clock net and clock tree driver set don't-touch, to a setup margin of
0.15 ns and a hold margin of 0.03 ns (``eco/repair.tcl``, ``eco/eco.mk``).

2 The ECO
=========

The three ECO stages took 77 s together at four threads in run 25. The
router reported 1,001 tracks of overflow after the incremental global route
of the moved nets and 975 violations after the first detailed pass, and
ended with none. It added 16 antenna diodes to the moved nets on its own.
The repair found one endpoint under its margin and resized one port buffer
(``output35789``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``), which the
legalizer moved by one site. The finish stage placed fill again and added
one more antenna diode. The own change check (``scripts/check_eco.py``)
counted the change below.

=================================== ============
Change                              Count
=================================== ============
Instances added (antenna diodes)    17
Instances removed                   0
Instances resized                   1
Instances moved                     1 (the resized buffer)
Sum, counted once each              18 of at most 2,000
Fill cells replaced (not counted)   136 added, 120 removed
SRAMs in place, FIXED               10 of 10
Clock tree cells changed            0 of 3,967
Port flip-flops moved               0 of 2,537
=================================== ============

The clock check gave the same figures as revision A (insertion 2.822 ns,
skew 0.470 ns over 14,414 sinks), and the routed floorplan check passed with
the memory link in the north third. The change check was seen to fail on
damaged copies of revision A's DEF (a moved SRAM, a resized clock buffer,
2,001 moved cells, a port flip-flop moved to another clock leaf, a cut file),
with ``tests/cases/eco_bad_change.py``.

3 Sign-off
==========

Run 24 is the whole sign-off of ``scu_revb`` on that database, in a clean
clone of commit ``36d8dba`` with revision A's synthesized netlist and
routed DEF beside it, at six cores and with ``--record``. Its last line
was::

    SIGNOFF PASS scu_revb: 31 passed; not applicable: levels, faults, record

The record check is not applicable in the run that writes the record. The
main figures are set against revision A's (run 23) below.

================================ ============ ============
Figure                           Revision A   Revision B
================================ ============ ============
Setup slack, func, slow          +0.312 ns    +0.079 ns
Setup slack, func, typical       +2.791 ns    +1.535 ns
Hold slack, func, fast           +0.074 ns    +0.073 ns
Setup and hold, shift            +13.89 ns,   +13.89 ns,
                                 +0.074 ns    +0.073 ns
Clock latency (sign-off)         2.660 ns     2.660 ns
Register skew (sign-off)         0.252 ns     0.252 ns
Port skew (sign-off)             0.111 ns     0.109 ns
Static IR drop                   2.25%        2.25%
Power at the workload            44.7 mW      44.8 mW
Wire length                      7.89 m       8.09 m
Frozen: logic, clock tree,       n/a          0 changes each
outline, pin order
Cells added, removed, resized,   n/a          0, 0, 1, 1 (2 of at most
moved (sign-off)                              2,000), 708 nets rerouted
DRC markers, LVS, antennas       0, pass, 0   0, pass, 0
================================ ============ ============

The sign-off's count of changed cells (2) leaves out the 17 antenna diodes
that the own check counts (18). The own check's sum is the one held to the
limit of 2,000 in ``make signoff``.

The worst setup path is now the memory link's output ``mem_wd_data[24]``
(+0.079 ns), followed by ``mem_wd_data[36]`` (+0.089 ns), ``mem_wd_last``
(+0.138 ns) and the input ``mem_rd_data[44]`` (+0.147 ns). The ECO's own
timing gave these paths +0.22 ns. The difference is the wire: the own
timing extracts the platform's nominal values, while the sign-off's slow
corner takes the capacitance 12% higher, and these are the longest
port-driven wires of the block. The ECO's setup margin of 0.15 ns therefore
leaves about 0.08 ns at sign-off. A larger margin would buffer these nets
further, and was not tried, because the sign-off passes and a new ECO
database would have needed a new record before the release run.

The effective constraints that the sign-off audit read for revision B hold
``set_input_delay -max 4.35`` on the core ports and ``4.78`` on the memory
link, both from the mean clock arrival. That these budgets, and not revision
A's, are the bars in force was checked by a run of the sdc check on a copy of
the configuration without the revision B constraints file (section 4).

4 Which budgets bind
====================

To see that the revision B entries of ``signoff/scu_revb.limits.toml`` are
the bars in force, and not the locked revision A entries that follow them,
the sdc check was run (``--only sdc -v``) on a scratch copy of the
revision B configuration whose functional mode reads
``constraints/scu_func.sdc`` alone, that is, revision A's budgets. It
failed as it should::

    fail input_delay/func: core0_rd_ready, ... and 901 more: [0, 3.5] ns ...
         (min at most 0, max at least 4.35); mem_rd_data[0], ... and 77 more:
         [0, 3.91] ns ... (min at most 0, max at least 4.78225)
    fail output_delay/func: core0_rd_data[0], ... and 893 more: [0, 3.5] ns ...
         (min at most 0, max at least 4.35); mem_rd_credit, ... and 106 more:
         [0, 3.91] ns ... (min at most 0, max at least 4.78225)

With the revision B constraints file read after revision A's, the same
check passes (run 24). The bar on the memory link is 55% of 8.695 ns,
4.782 ns, and the constraints give 4.78 ns, rounded to 10 ps as revision A's
3.91 ns is for 45% (3.913 ns). The sign-off check accepts both.
