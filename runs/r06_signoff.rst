=============================================================================
r06 First whole sign-off
=============================================================================

1 Run
=====

Run 22 rebuilt the block from synthesis to a merged GDS with the frozen RTL
(in-flight table at 18 entries) and the flow of commit 9c6e239, by
``make route gds clock``, in about 14 minutes at four threads while other
work shared the machine. The sign-off command then ran every check on that
layout from a clean copy of the same commit, with the regenerated supply
feed points, at eight cores, in 60 minutes. Global routing ended with 68
tracks of overflow, which detailed routing cleared.

2 Report
========

The closing lines of the run were these.

::

    PASS  slack        39 of 39 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 2624 s
    PASS  lvs          12 of 12 items passed, 2182 s
    PASS  gatesim      24 of 24 items passed, 2253 s
    PASS  mutants      2 of 2 items passed, 2876 s
    PASS  rtl          7 of 7 items passed, 2877 s
    PASS  ir           2 of 2 items passed, 2962 s
    PASS  clocks       16 of 16 items passed, 3597 s
    SIGNOFF PASS scu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures, against the first sign-off attempt on run 15's layout
(a snapshot taken while the testbench and constraints were still changing),
are listed below.

=============================== ================== ==================
Figure                          Attempt on run 15  Run 22
=============================== ================== ==================
Verdict                         FAIL, 8 checks     PASS
Setup slack, slow corner        -2.50 ns (shift)   +0.31 ns
Hold slack, fast corner         +0.066 ns          +0.074 ns
Static drop                     passed             2.25% (27 mV)
Power, workload                 44.4 mW            44.7 mW
DRC, LVS                        pass, pass         pass, pass
=============================== ================== ==================

3 Causes and fixes
==================

The attempt on run 15 failed in eight checks. The bench, coverage, gate
simulation and goals checks failed on one testbench run that was being
rewritten while the attempt ran; the committed testbench passes. The shift
mode's reset bound of 24 ns was shorter than the path through the reset tree
with the synchronizers bypassed, which the shift constraints now bound by one
shift period. The crossings check wanted the two reset synchronizers listed
and the clocks declared related, and the structure check wanted the unread
inputs (byte offset, unwritten data bits and strobes, and the memory's last
beat flag) listed with their reasons. The record check needed a first
``--record``, which this run made.

4 Not checked
=============

The kit's extra DRC rules and the density rules were not run
(``extra_rules = false``, as at a release of over 10,000 cells). The SRAMs
are black boxes to LVS. The equivalence of 513 of 46,718 compare points of
the RTL check rests on 20,000 random cycles, not on a proof.
