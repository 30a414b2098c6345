=============================================================================
r20  Runs 81 to 88, copy lines and the second layout of release 2.2
=============================================================================

1 Runs
======

Release 2.2's first layout (run 77) kept a hang: with every buffer line of a
cluster taken, a dirty line that a core supplied for a shared fill or a
victim waited for a copy line while its first beat held the local bus's
line mover, which the drains that would free a line also need (design
review, case 65). Runs 81 to 88 lay the block out again with the mend, on
revision B's ECO with the capacitance margin of record r19. Every layout
run used four threads.

===================================== ============ ============ ============
Figure                                Run 81       Run 82       Run 83
===================================== ============ ============ ============
Copy lines                            any free     lines 62, 63 lines 62, 63
                                      line,
                                      promised
SRAM clock buffer hung up to          3 levels     3 levels     5 levels
Synthesis area, SRAMs in (um2)        2,241,530    2,236,076    2,236,076
Setup, slow, global route (flow)      n/a          n/a          +0.425 ns
Global-route overflow                 5 tracks     2 tracks     1 track
Setup, slow, routed (flow)            +0.140 ns    -0.199 ns    +0.155 ns
Hold, fast, routed (flow)             +0.040 ns    +0.036 ns    +0.031 ns
Clock skew, every sink (own script)   0.407 ns     0.824 ns     0.472 ns
Cell area, revision A (um2)           1,598,686    n/a          1,587,742
Revision B change (own count)         582          n/a          374
===================================== ============ ============ ============

Cells are the flow's count after synthesis in runs 82 and 83 (57,527) and
sign-off's in run 81 (58,213), whose flow log was overwritten.

Run 81's RTL promised a copy line when the directory accepted a request
that snoops a cluster for a shared fill or a victim, and kept the top free
lines for the promise while WriteBacks took the rest. The message model
then deadlocked in 15 steps: a WriteBack that had taken line 63 queued its
drain behind an older ReadShared of its own line, which stayed refused for
want of that very line. From run 82 WriteBacks take lines 0 to 61 only, and
lines 62 and 63 hold copies, promised against the count that is free and
not promised (specification, sections 4 and 6). A copy line's write waits
only for write-data credits, so no promise waits behind a request.
``make model`` passes (5,567,560 states, 245 s; pipeline model 6,646,117
states, 45 s).

2 Clock tree of run 82
======================

Run 82 missed setup by 0.199 ns routed (TNS -11.044 ns) and the clock
script's skew bound (0.824 ns against 0.6 ns). The clock tree stage put the
cause on the SRAM clocks::

    cts: u_directory.u_bank0_way23.u_macro/A_CLK hung 1 levels up, 0 buffers ahead, mean latency 2.711 ns against 1.912
    cts: u_bridge0.u_wb_lo.g_w32.u_sram/A_CLK hung 1 levels up, 0 buffers ahead, mean latency 2.376 ns against 2.062
    Startpoint: u_directory.u_bank0_way23.u_macro
    Endpoint: u_directory.cap_bank0_way23[2]$_DFF_P_
                                 -0.17   slack (VIOLATED)

An SRAM clock buffer that is late at its leaf is hung higher up the tree
and then delayed to its target. The climb passes over parents that already
drive the fanout limit, and it stopped at three levels, where every parent
in reach was full, so five SRAM clocks stayed 0.3 to 0.8 ns late. The
routed recovery paths from the reset synchronizer then failed as well,
after the repair had worked on the late SRAM paths. From run 83 the climb
may go five levels. The same SRAMs then hang three and four levels up
within 0.05 ns of their targets, and the clock tree stage ends with +0.241
ns of setup slack.

3 Sign-off figures
==================

Run 84 ran every layout check of sign-off on run 83's layouts (``--only``
without bench, coverage, mutants, sdc, constrained, exceptions and rebuilt),
five cores each, side by side: 20 checks passed for revision A and 21 for
revision B. Run 85 recorded the figures with ``--record`` (bench, size,
placement, routing, power, slack, sdc, exceptions, constrained and goals),
and run 86 ran coverage and mutants on the final RTL and testbench.
Revision B's record was run again with the frozen check, whose figures
the goal on ECO changes reads (492 changed cells).

================================ ============ ============ ============ ============
Figure                           A, run 77    A, run 84    B, run 77    B, run 84
================================ ============ ============ ============ ============
Setup, func, slow                +0.129 ns    +0.109 ns    +0.247 ns    +0.208 ns
Hold, func, fast                 +0.042 ns    +0.037 ns    +0.034 ns    +0.038 ns
Power at the workload            48.567 mW    48.294 mW    48.644 mW    48.365 mW
Energy of the workload run       1,000 nJ     994 nJ       1,001 nJ     996 nJ
Standard-cell area (um2)         1,602,845    1,587,742    1,605,245    1,590,035
Goal on the area (um2)           1,603,000    1,603,000    1,606,200    1,606,200
Cells after synthesis            58,431       57,517       58,431       57,517
Port register skew               0.143 ns     0.160 ns     0.146 ns     0.167 ns
Static IR drop                   1.61%        1.11%        1.59%        1.29%
================================ ============ ============ ============ ============

Synthesis of the copy-line RTL came out 9,800 um2 smaller than run 77's,
although the mend adds six registers and a few gates. Synthesis moved by
1,000 to 4,000 um2 between near-equal netlists before (record r18, section
2), and this is a larger move of the same kind. It was not traced.

Run 86 caught 29 of 30 mutants and 17 of 20 in control logic, with line
coverage 98.7% and branch coverage 98.2%. The four survivors cannot be
reached at the pins (``tb/README.rst``, section 4).

``make correlation`` against run 84: the flow's setup slack at the slow
corner is optimistic by more than 0.03 ns on 13 of revision A's 20 worst
endpoints (worst +0.125 ns) and 14 of revision B's (+0.122 ns), most of
them bridge 1's line drain flags. The hold lists agree within 0.002 ns.
Sign-off's slack stays positive, but the gap is above the routed setup
margin of 0.1 ns and stays open in the pending list.

4 Extra DRC rules
=================

Run 87 ran ``make drc-extra DRC_EXTRA_CORES=3`` on run 83's GDS files, both
revisions side by side, sharing the machine with runs 85 and 86 and a CI
rehearsal (50 min 32 s)::

    PASS  drc          3 of 3 items passed, 3016 s     (revision A)
    PASS  drc          3 of 3 items passed, 3011 s     (revision B)

Each report's deck item reads "ran 862 KLayout rules", with
``drc_violations`` 0. The SRAMs are black boxes to the deck, and density
was not checked.

5 Release run
=============

Run 88 ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN_CORES=7`` in a
clean clone of commit ``2db0b44`` (46 min 47 s), sharing the machine with
the end of run 87. It rebuilt both layouts, whose routed DEFs equal run 83's
byte for byte (md5 revision A ``520fab7697b6c47065f3fe4bc7152253``,
revision B ``6386d5bd6746e05451f3b7905586cdf2``), and every own check of
``make signoff`` passed: routed floorplan, input port cells (largest pin 8.0
fF) and their failing case, scan shift through all 16 chains, reset X check
(52 outputs), revision B's floorplan and change limits, the gate enable
check and its failing case, and the views against the committed ones and
the frames of releases 2.1, 2.0 and 1.2. Sign-off gave::

    SIGNOFF PASS scu_r22_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS scu_r22: 31 passed; not applicable: frozen, levels, faults

Every figure equals those of runs 84 to 86 (section 3), and revision B's
ECO changed 492 cells (4 added, 283 resized, 205 moved). The excerpt of
both reports is ``runs/r20_signoff_report.txt``.
