=============================================================================
r21  Runs 89 to 95, release 2.3
=============================================================================

1 Runs
======

Release 2.3 lays the block out again from RTL that mends three cases in
which release 2.2 lost a written-back line or hung (design review, section
6): a snoop no longer takes a later WriteBack after a core of its cluster
has supplied the line, a copy removes an unoffered drain from a full bridge
queue, and the memory link holds three beats of a write, so that a memory
granting fewer than four write-data credits is written to. The flow
settings, constraints and goals are release 2.2's. Every layout run used
four threads, through ``make route`` (about 8 minutes).

======================================= ========== ========== ========== ========== ==========
Figure                                  Run 89     Run 90     Run 91     Run 92     Run 93
======================================= ========== ========== ========== ========== ==========
RTL                                     d138dfb    a31fc29    c4df3a7    not kept   146bef3
Synthesis                               one build  one build  one build  best of 4  best of 4
Cells after synthesis                   58,463     58,797     58,879     58,331     58,680
Synthesis area, SRAMs in (um2)          2,252,118  2,253,744  2,256,989  2,251,185  2,253,650
Clock latency at the tree step (ns)     n/a        n/a        2.456      2.255      2.582
Global-route overflow                   38 tracks  8 tracks   n/a        1 track    4 tracks
Setup, slow, routed (flow)              +0.123 ns  +0.118 ns  +0.221 ns  +0.152 ns  +0.141 ns
Hold, fast, routed (flow)               +0.036 ns  +0.053 ns  n/a        +0.058 ns  +0.039 ns
Hold buffers, delay cells               3,119,     3,776,     3,060,     4,014,     3,473,
                                        1,288      1,416      1,150      1,471      1,089
Cell area, revision A (um2)             1,610,405  1,611,165  1,640,885  1,621,698  1,611,035
======================================= ========== ========== ========== ========== ==========

Release 2.2's run 83 is the reference: 57,527 cells and 2,236,076 um2 after
synthesis, clock latency 2.062 ns at the tree step, 3,110 hold buffers and
1,376 delay cells, and 1,587,742 um2. The figures marked n/a were
overwritten by the next run before they were read.

Run 92's RTL passed a write's beats through the staging registers, which
saves the 72-bit select in front of the ``mem_wd`` register but moves every
write beat one cycle later at the pins. Release 2.3 moves no cycle at the
pins that its mends do not need, so that form was dropped and not
committed. Run 93's layouts are release 2.3's: run 94 is their sign-off with
``--record``, and run 95 the release run (section 4).

2 Area
======

Run 94 measured revision A at 1,611,035 um2 and 49.596 mW, and revision B
at 1,613,340 um2 and 49.677 mW, against goals of 1,603,000 um2 and 49.2 mW
(A) and 1,606,200 um2 and 49.3 mW (B). Release 2.2 had 1,587,742 um2 and
48.294 mW. Both goals stay open (``signoff/pending``).

Synthesis of run 93's RTL with release 2.2's memory link came out at
2,245,620 um2, and with the new link at 2,253,744 um2 (one build each), so
the link's write staging (two 73-bit registers, their gates and the
triplicated 6-bit room counter) costs about 8,100 um2. The bridge and local
bus mends are lost in the spread of synthesis: variants of them gave
2,242,618 to 2,249,642 um2, where release 2.2's RTL gives 2,236,076 um2
and repeats exactly.

Against release 2.2's run 83, run 92's cells changed by kind as below
(cell area in um2, from the routed netlists).

======================= ========== ========== =========
Cells                   Run 83     Run 92     Change
======================= ========== ========== =========
Flip-flops              927,394    937,918    +10,524
Remapped logic          27,806     47,956     +20,150
Hold buffers            29,776     40,693     +10,917
Fanout buffers          7,891      17,075     +9,184
Other logic             371,072    364,961    -6,111
Repair buffers          120,621    114,810    -5,811
Total                   1,590,244  1,623,989  +33,745
======================= ========== ========== =========

The remapped cells lie mostly behind bridge 1 (2,982 against 924), on the
drain pick and line drain flags, which were the worst endpoints of runs 90
and 92 (+0.12 to +0.16 ns). Bridge 0, with the same logic, kept its count,
so placement decides much of it. The clock tree of every new run was later:
2.26 to 2.58 ns at the tree step against 2.06 ns in run 83, and 2.863 ns
over every sink once routed against 2.415 ns. The tree tool built it of
buffers alone (its message CTS-0934: it keeps to one cell family where
sign-off wants alike clock paths), with 3,257 cells, where run 83's tree
held 541 inverters among 2,899. More input paths then needed hold buffers
(1,410 behind input port cells against 948), and the clock tree draws more
power: 11.96 mW of run 94's 49.60 mW.

Three attempts followed, each on one of these causes:

1. Run 91 took the drain pick's queue-full mask from a register of its own.
   Its tree came out at 2.456 ns and the area at 1,640,885 um2.
2. Run 93 gave the evicted drain's line back a cycle later, off the line
   drain flags' path, and kept the best of four syntheses by its estimate
   (2,800 um2 less than one build on run 92's RTL). Area 1,611,035 um2, and
   these are the released layouts.
3. Run 95 rebuilt run 93's tree, from the same placement, with release
   2.2's cell families named (buffers and inverters). The tree came out at
   2.10 to 2.27 ns at the tree step, the area at 1,609,547 um2, and power
   at 48.860 mW (``signoff run --only power``), under the goal. Its skew
   over every sink, the filter SRAMs' 0.15 ns advance included, was 0.603
   ns once routed (own clock script, earliest the filter SRAM
   ``u_bank0_way23`` at 1.879 ns, latest ``u_local1.breq_valid`` at 2.481
   ns), over the specification's 0.6 ns, and the own check stops ``make
   signoff``. Run 96 bound the tree's own skew at 0.20 ns and gave a routed
   DEF equal to run 95's byte for byte, so neither setting was kept.

The figures of run 92 (pin beats one cycle later) and run 95 are not those
of a released layout. A tree with both cell families and a later filter
SRAM clock, or a bound on the spread that routing adds, was not tried.

3 Function
==========

The bench's twelve runs pass on every RTL of runs 89 to 93 (``signoff run
--only design,bench``, 5 to 7 minutes each with the Verilator build), with
the three new directed cases, which fail on release 2.2's RTL. Miss latency
stays at 8 cycles and the fill rate at 4.0 cycles per fill. ``make model``
passes on the final RTL: the message model in 5,979,926 states (158 s) and
the pipeline model in 6,646,117 states (29 s), now built with ``-O3``
(specification, section 17).

4 Sign-off
==========

Run 94 ran both configurations with ``--record`` on run 93's layouts
(``make -j 2 signoff-run-scu_r23 signoff-run-scu_r23_revb
SIGNOFF_RUN_CORES=5 SIGNOFF_FLAGS=--record``, 67 min 24 s, sharing the
machine with runs 95 and 96). Every check passed but the goals, which
failed on area and power in both revisions::

    FAIL  goals        4 of 6 items passed, 0 s
            fail power_mw: 49.596 (at most 49.2)
            fail cell_area_um2: 1.611e+06 (at most 1.603e+06)
    SIGNOFF FAIL scu_r23 (not signed off): 29 passed; failed: goals

    FAIL  goals        5 of 7 items passed, 0 s
            fail power_mw: 49.677 (at most 49.3)
            fail cell_area_um2: 1.6133e+06 (at most 1.6062e+06)
    SIGNOFF FAIL scu_r23_revb (not signed off): 30 passed; failed: goals

The mutant draw caught 29 of 30 and 17 of 20 in control logic. The new
survivor, mutant 29, held bridge 1's rematch of a waiting snoop at no hit.
The two-Reserved-lines case ran only in cluster 0, and now runs in cluster
1 as well (``tb/README.rst``, section 4).

============================== ============ ============ ============ ============
Figure                         2.2 A        2.2 B        2.3 A        2.3 B
============================== ============ ============ ============ ============
Setup, func, slow              +0.109 ns    +0.208 ns    +0.141 ns    +0.187 ns
Hold, func, fast               +0.037 ns    +0.038 ns    +0.044 ns    +0.037 ns
Power at the workload          48.294 mW    48.365 mW    49.596 mW    49.677 mW
Of it, clock power             n/a          n/a          11.957 mW    11.975 mW
Standard-cell area (um2)       1,587,742    1,590,035    1,611,035    1,613,340
Cells after synthesis          57,517       57,517       58,670       58,670
Port register skew             0.160 ns     0.167 ns     0.138 ns     0.133 ns
Static IR drop                 1.11%        1.29%        1.14%        1.15%
Revision B changes (sign-off)  n/a          492          n/a          505
============================== ============ ============ ============ ============

Run 97 is the final run, ``make signoff`` in a clean clone of ``08d5df5``
with an empty ``HOME`` and ``SIGNOFF_RUN_CORES=7`` (79 min 0 s). Its routed
DEFs equal run 93's byte for byte (md5 revision A
``75ec5d64bca9b004527e33c471eb5c6a``, revision B
``8d52fd90869341ce0ef3dea873f3cf2f``). The own checks passed: floorplan
with 16 of 16 chains, input cells with 8.4 fF at most, the scan shift of
both revisions (16 chains flushed in 2,952 cycles), the reset X check (52
outputs), the memory link's gate enables, revision B's change limits (375
instances) and the views, 7 of 7 for each revision.

Both sign-off runs passed every check but the goals, which the pending
list holds, and the record check found every figure equal to run 94's::

    SIGNOFF OPEN scu_r23 (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, faults
    SIGNOFF OPEN scu_r23_revb (not signed off): 30 passed; open: goals; not applicable: lock, levels, faults

The lock check had nothing to compare in the clone. The mutant draw caught
30 of 30 and 17 of 20 in control logic, with mutant 29 caught by the new
cluster 1 rounds, coverage was 98.7% of lines and 98.2% of branches, and
the bench took 7.7 s of simulation. The kit's extra DRC rules were not run
on release 2.3. An excerpt of both reports is ``runs/r21_signoff_report.txt``
(generated by ``scripts/signoff_excerpt.py``).

