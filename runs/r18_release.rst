=============================================================================
r18  Runs 72 to 77, release 2.2
=============================================================================

1 Runs
======

Release 2.2 lays the block out again from RTL that mends six cases in which
release 2.1 broke the interface (design review, section 5). The flow
settings, constraints and goals are release 2.1's. Every run used four
layout threads.

Run 72 rebuilt release 2.1 on this machine from its committed files
(``make gds clock``, then ``make eco-gds eco-clock eco-check``; 6 min 24 s
and 1 min 33 s). Both routed DEFs equal those of runs 64 to 68 byte for
byte (md5 revision A ``cbcf6addf6aaa7ce1fd3690f8fe91ab6``, revision B
``22bf9bcf95b3e8d49758ae7f81de0fa4``), so the flow repeats here.

Runs 73 to 75 took the mended RTL through the same targets (8 min 37 s a
run, both revisions). Run 76 ran sign-off on run 75's layouts with
``--record`` for the checks that give the recorded figures (bench, size,
placement, routing, power, slack, sdc, exceptions and constrained), side by
side, five cores each. Run 77 is the release run (section 5).

============================== ============ ============ ============ ============
Figure                         Run 72       Run 73       Run 74       Run 75
============================== ============ ============ ============ ============
Mends in the RTL               none (2.1)   2 to 6       1 to 6       1 to 6
Cells after synthesis (flow)   56,803       58,648       59,011       58,441
Synthesis area, SRAMs in (um2) 2,229,551    2,246,439    2,249,156    2,245,838
Setup, slow, global route      +0.374 ns    +0.329 ns    -0.306 ns    +0.383 ns
Global-route overflow          1 track      2 tracks     n/a          5 tracks
Setup, slow, routed (flow)     +0.120 ns    +0.126 ns    -0.254 ns    +0.140 ns
Hold, fast, routed (flow)      +0.032 ns    +0.033 ns    +0.067 ns    +0.040 ns
Cell area, revision A (um2)    1,598,378    1,608,645    1,638,548    1,602,845
Cell area, revision B (um2)    1,601,257    1,611,496    n/a          1,605,245
============================== ============ ============ ============ ============

2 Area of the mends
===================

Run 73 held mends 2 to 6 and missed revision A's area goal of 1,603,000
um2 by 5,645 um2, and revision B's by 5,296 um2. Synthesis of the three
branches alone put the cost in the credit and copy-line mend (cases 2 and
3): about +10,900 um2 at synthesis for cases 2 to 4, and none for cases 5
and 6 (2,228,900 um2, 652 um2 under release 2.1). Its estimate missed
8.0 ns by 0.01 ns on paths from the directory's decision registers into the
memory link's triplicated credit counters, because a drain's acceptance
took its four write-data credits in the decision cycle. The credits are now
set aside in the cycle after the decision, from the registered decision,
before the next one, and the bridge's free-line flag for copies is
registered. The copy line's address comes through the bridge's existing
request and snoop address mux instead of a mux of its own. Synthesis of the
mends then fell to about +8,000 um2, and run 75's layouts meet both area
goals, with 155 um2 (A) and 955 um2 (B) to spare. Synthesis moved by 1,000
to 4,000 um2 between near-equal netlists, so the split by mend is
approximate.

3 Setup of the second compare
=============================

Run 74 added case 1's mend, in which a snoop whose buffer line turned void
compares its address with the buffer again. It missed setup by 0.306 ns at
global route and by 0.254 ns routed (TNS -14.951 ns), and repair added
30,000 um2. The worst path at global route::

    Startpoint: u_bridge0.snoop_line[5]$_DFFE_PP0P_
    Endpoint: u_bridge0.u_offer_gate.u_cell (clock gating check)
    ...  rebuffer  line state mux (line_taken[snoop_line]) ... compare ...
                                 -0.31   slack (VIOLATED)

The select of the compare's address came from the line state mux, indexed
by the recorded line, so the mux, the address select, the 64 compares, the
lowest-line tree and the offer gate's enable formed one path. The void is
now taken from a register set in the cycle after the line turns void, and
the compare runs from the second cycle after. Run 75 met setup with
+0.383 ns at global route and +0.140 ns routed, and its ECO moved no clock
cell. The bench's case (seven rounds, the void line and the beats 0 to 12
cycles after the snoop) passes with the extra cycle.

4 Sign-off figures of run 76
============================

Run 76's figures, recorded in ``runs/signoff.csv``, against release 2.1's
(run 66):

================================ ============ ============ ============ ============
Figure                           A, 2.1       A, 2.2       B, 2.1       B, 2.2
================================ ============ ============ ============ ============
Setup, func, slow                +0.126 ns    +0.129 ns    +0.303 ns    +0.247 ns
Hold, func, fast                 +0.032 ns    +0.042 ns    +0.037 ns    +0.034 ns
Power at the workload            47.250 mW    48.567 mW    47.339 mW    48.644 mW
Energy of the workload run       973 nJ       1,000 nJ     974 nJ       1,001 nJ
Standard-cell area (um2)         1,598,378    1,602,845    1,601,257    1,605,245
Goal on the area (um2)           1,603,000    1,603,000    1,606,200    1,606,200
Cells after synthesis            56,793       58,431       56,793       58,431
Wire length                      8.274 m      8.062 m      8.456 m      8.243 m
================================ ============ ============ ============ ============

The clock script on run 75's layouts reads an insertion delay of 2.583 ns
and a skew of 0.385 ns over all 14,559 sinks for revision A, and 2.608 and
0.400 ns for revision B, against 2.640 and 0.579 ns in release 2.1. The
routed layouts have no router violation, no antenna fault and no wiring
fault, where release 2.1 left two wiring loops. Revision B's ECO changed
416 instances (own count: 1 added, 300 resized, 252 moved, 137 of them both).

``make correlation`` on run 76 against run 75's layouts: revision A setup
at the slow corner has 1 of 20 worst endpoints over the 0.03 ns bound
(+0.031 ns), revision B 10 of 20 (worst +0.044 ns) and hold at the slow
corner 1 of 20 (-0.032 ns). The other lists agree within 0.03 ns. The
routed setup margin of 0.1 ns and revision B's of 0.25 ns cover these gaps.

5 Release run
=============

Run 77 ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN_CORES=7`` in a
clean clone of commit ``72070a9`` (42 min 22 s). It rebuilt both layouts, whose
routed DEFs equal run 75's byte for byte (md5 revision A
``5e112a4d2c038829d2b80b4010e92ec2``, revision B
``b790c41dc14c51557e428be2de5e942f``), and every own check of ``make
signoff`` passed: routed floorplan, input port cells (largest pin 8.0 fF)
and their failing case, scan shift through all 16 chains, reset X check (52
outputs), revision B's floorplan and change limits, the gate enable check
and its failing case, and the views against the committed ones and the
frames of releases 2.1, 2.0 and 1.2. Sign-off gave::

    SIGNOFF PASS scu_r22: 31 passed; not applicable: frozen, levels, faults
    FAIL  electrical   17 of 19 items passed, 606 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5377/X 305.1 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer5377/X 305.1 fF (at most 300)
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL scu_r22_revb (not signed off): 30 passed; failed: electrical, record

Revision A is signed off under the release bars with both goals met.
Revision B met its goals (48.644 mW, 1,605,245 um2, 548 changes) and every
other check, but one net breaks the capacitance limit: ``rebuffer5377``, a
``sg13g2_buf_1`` that revision A placed ahead of a memory link output
buffer, drives that buffer after the ECO moved it north. The flow's
extraction read the net under 300 fF. The record check failed because run
76 left out the goals check, so ``eco_changed_cells`` was not recorded.

One mend was tried on run 75's revision A database: the ECO's repair with a
design-wide capacitance limit of 285 fF. It was not timed at sign-off,
and it took revision B to 1,608,919 um2, 2,719 um2 over its goal,
with 810 changes, because the limit also binds cells whose own limit is
higher. It was not kept. A margin on the pins whose library limit is 300
fF alone, or a buffer on this net, is the next step, followed by revision
B's views, a record run with the goals check, and a release run.

Other release figures: port register skew 0.143 ns (A) and 0.146 ns (B)
against 0.164 and 0.166 ns in release 2.1, clock slew 101.7 ps at the
typical corner, static IR drop 1.61% (A) and 1.59% (B), coverage 98.7% of
lines and 97.7% of branches, and mutants 28 of 30 and 17 of 20 caught.


6 Not run
=========

The kit's extra DRC rules were not run on the 2.2 GDS files. The coverage
and mutant checks, run on an earlier state of the mended RTL (sign-off
``--only coverage,mutants``), passed with survivors 5, 29, 92, 99, 104 and
106. Survivors 29 and 106 lie in the local bus's line mover owner, which
release 2.2 changed, and no better test was written for them. Run 77's draw
on the final RTL caught 28 of 30 and 17 of 20; its survivors are listed in
its report and were not compared with that run's.
