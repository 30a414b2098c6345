=============================================================================
r09  Run 25, release 1.0 of both revisions
=============================================================================

1 Run
=====

Run 25 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN_CORES=6`` in a
fresh clone of commit ``f295009``, with an empty build folder and nothing
run by hand. One make call rebuilt revision A from the RTL to its GDS,
applied the revision B ECO to a copy of its routed database, ran every own
check of both revisions, built the hand-off views of both with their check,
and then ran the sign-off of ``scu`` and of ``scu_revb`` side by side at six
cores each, under the release bars. The layout, ECO and view steps ran at
four threads. The last lines of the two sign-off runs were::

    SIGNOFF PASS scu_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS scu: 31 passed; not applicable: frozen, levels, faults

The run took 89 minutes: 9 minutes for the layout, the ECO, the views and
the own checks, and 80 minutes for the two sign-off runs side by side. Under
the release bars nothing may be open, and ``signoff/pending`` is empty. The
record check compared revision A with the recorded figures of run 22 and
revision B with those of run 24, and both lay within 2%.

The figures of the two revisions are listed below.

================================== ================ ================
Figure                             ``scu``          ``scu_revb``
================================== ================ ================
Setup slack, func, slow            +0.312 ns        +0.079 ns
Setup slack, func, typical         +2.791 ns        +1.535 ns
Hold slack, func, fast             +0.074 ns        +0.073 ns
Setup and hold slack, shift        +13.888 ns,      +13.887 ns,
                                   +0.074 ns        +0.073 ns
Clock latency, register skew,      2.660, 0.252,    2.660, 0.252,
port skew (sign-off)               0.111 ns         0.109 ns
Static IR drop                     2.25%            2.25%
Power at the workload              44.72 mW         44.78 mW
Wire length                        7.89 m           8.09 m
Coverage, lines and branches       98.4%, 97.2%     98.4%, 97.2%
Mutants, all and control           96.7%, 85.0%     96.7%, 85.0%
Frozen (logic, clock tree,         n/a              0 changes each
outline, pin order)
Changed cells (sign-off)           n/a              2 (1 resized and
                                                    moved), 708 nets
                                                    rerouted
Views rebuilt equal                5 of 5           5 of 5
DRC markers, LVS, antennas         0, pass, 0       0, pass, 0
================================== ================ ================

The mutant survivors are 5, 99, 101 and 106 in both runs, none of which
changes anything reachable at the pins (testbench notes).

2 Own checks
============

The project's own checks of run 25 are listed below.

============================================ ======================= =======================
Check                                        Revision A              Revision B
============================================ ======================= =======================
Floorplan and utilization (routed)           0 faults, 47.6%         0 faults, 47.6%,
                                                                     memory link north
Scan shift through every chain               16 of 16, 2,886 cycles  16 of 16, 2,886 cycles
Reset X check (RTL)                          52 outputs known        the same RTL
Clock insertion and skew, every sink         2.822 ns, 0.470 ns      2.822 ns, 0.470 ns
ECO change (instances, SRAMs, clock tree,    n/a                     18 of 2,000, 10 in
port flip-flop leaves)                                               place, 0, 0 moved
Views against netlist and DEF                0 faults                0 faults
============================================ ======================= =======================

The routed DEFs and the views came out byte for byte equal to those of runs
23 and 24, and every committed view equalled the one built.

3 Not checked
=============

The kit's extra DRC rules and the density rules were not run, the SRAMs are
black boxes in LVS and DRC, and 513 of the 46,740 RTL compare points rest on
random cycles. Fill on the metal layers is left to the chip.
