=============================================================================
r17  Runs 68 to 71, hand-off items of release 2.1
=============================================================================

1 Runs
======

These runs change no layout. They take the release 2.1 layouts of commit
``fde33ce`` (runs 64, 66 and 67) and close or trace the hand-off items that
run record r16 left open.

Run 68 rebuilt both layouts on a new machine from the committed files
(``make gds clock eco-gds eco-clock eco-check``, four threads, 7 min 13 s).
Both routed DEFs equal runs 64, 66 and 67 byte for byte (md5 revision A
``cbcf6addf6aaa7ce1fd3690f8fe91ab6``, revision B
``22bf9bcf95b3e8d49758ae7f81de0fa4``).

Run 69 ran sign-off's ``slack`` check alone on both revisions, side by side
at seven cores each (``--only slack``, 147 s and 146 s). Both passed with
run 66's figures: revision A setup +0.12609 ns and hold +0.031909 ns,
revision B setup +0.30262 ns and hold +0.036753 ns. ``make correlation``
compared the flow's slack with these runs, and ``make correlation-trace``
timed each routed database three more ways (section 2). Sign-off's
``clocks`` check, run alone on revision A afterwards (``--only clocks``,
826 s), passed with run 66's figures: port register skew 0.16447 ns at the
slow corner, its worst register ``u_mem_link.rx_count[1]`` at 2.021 ns
against a mean of 2.185 ns over 3,455 port registers, and a clock slew of
95.4 ps.

Run 70 ran the kit's extra DRC rules on both GDS files (section 4), and
run 71 tried recovery with the threshold that the measured gap gives
(section 3).

Excerpts of the sign-off reports are ``runs/r17_slack_report.txt`` and
``runs/r17_drc_extra_report.txt``, and of the correlation reports
``runs/r17_correlation.txt``.

2 Flow against sign-off
=======================

``make correlation`` now compares setup and hold at both corners (four
lists, each with its 20 worst port paths beside it). The gaps on the
layouts of run 68, flow less sign-off, are:

========== ============================= ================ ===============
Revision   Endpoints                     Most optimistic  Most pessimistic
========== ============================= ================ ===============
A          20 worst setup, slow corner   +0.045 ns        -0.034 ns
A          20 worst port paths, setup    +0.044 ns        +0.012 ns
A          20 worst hold, slow corner    +0.022 ns        -0.004 ns
A          20 worst setup, fast corner   +0.016 ns        +0.003 ns
A          20 worst hold, fast corner    +0.003 ns        -0.006 ns
B          20 worst setup, slow corner   +0.090 ns        -0.016 ns
B          20 worst port paths, setup    +0.036 ns        +0.011 ns
B          20 worst hold, slow corner    +0.024 ns        -0.020 ns
B          20 worst setup, fast corner   +0.011 ns        +0.003 ns
B          20 worst hold, fast corner    +0.003 ns        -0.007 ns
========== ============================= ================ ===============

::

    slack_correlation: FAIL setup slow: 7 of 20 gaps over 0.030 ns, worst +0.045 ns
    slack_correlation: FAIL setup slow: 8 of 20 gaps over 0.030 ns, worst +0.090 ns

Only setup at the slow corner misses the bound of 0.03 ns. ``make
correlation-trace`` then timed each routed database with the flow's timer
in three ways, one change at a time:

================================================ ================ ================
Timing of the routed database                    A, worst gap     B, worst gap
================================================ ================ ================
Flow's session (slow and fast corners, flow's    +0.045 ns        +0.090 ns
extraction), as ``make correlation``
Slow corner alone in the session, flow's         +0.045 ns        +0.090 ns
extraction (setup lists only)
Both corners, sign-off's own SPEF files read in  0.003 ns         0.004 ns
place of the flow's extraction                   (all lists)      (all lists)
================================================ ================ ================

On sign-off's SPEF files the flow's timer agrees with sign-off within
0.004 ns on all eight lists of both revisions, port paths included, and
passes the bound. Loading one corner or two moves no setup slack by more
than 0.001 ns. Every gap over 0.03 ns is therefore in the extraction, not
in the timers, the libraries or the constraints.

The two extractions were compared net by net on revision A (the flow's
nominal SPEF against sign-off's typical one, 85,948 nets in both). Totals
agree at the median (ratio 0.999), but not by net size:

================ ======== ============= ============== ================
Net capacitance  Nets     Total, flow   Ground, flow   Coupling, flow
(sign-off)                / sign-off    / sign-off     / sign-off
================ ======== ============= ============== ================
under 5 fF       41,665   1.034         1.053          0.965
5 to 10 fF       14,358   0.994         0.996          0.988
10 to 20 fF      14,858   0.988         0.986          0.996
20 to 50 fF      9,782    0.980         0.973          1.006
50 to 100 fF     3,458    0.984         0.976          1.010
over 100 fF      1,827    0.991         0.983          1.012
================ ======== ============= ============== ================

Resistance agrees within 1.1% on 90% of the nets. The layout tool's extractor
is held at the version that agreed with sign-off's per net at release 1.1
(median within 0.1%); it reads the ground capacitance of short nets about
5% above sign-off's extractor and that of nets of 20 fF and more about 2.5%
below it. A path through long nets reads optimistic in the flow. The worst
of revision A, into ``u_inflight.ift_freed``, ends on a 77.2 fF net that
sign-off reads as 79.0 fF (ground 70.2 against 72.1 fF, coupling 7.0 fF
in both), and the other loads of 20 fF and more on it read 1 to 5% lower
in the flow (the 8-drive inverter ``rebuffer64050`` drives 99.7 fF in the
flow and 104.4 fF in sign-off): sign-off's data arrival is 68 ps later (9.1247 against 9.0567 ns)
and its required time 23 ps later, a gap of 45 ps. A path of many short
nets, such as the bridge 1 request queue addresses, reads pessimistic by
up to 0.034 ns.

The layout tool offers five versions of its extractor. Each was run on
revision A's routed database with the kit's rules and compared in the same
way: ``e6c046fa`` (the flow's), ``164eeb49`` and ``79f63564`` give the same
SPEF to the byte, and ``main`` and ``f48ff27f`` read nets under 5 fF 6.7%
above sign-off, 5 to 20 fF 2 to 3% above and 50 fF and more 0.7 to 0.9%
below, with most ground capacitance counted as coupling. Neither family
matches sign-off at every size, and the extraction options that would bring
them nearer (neighbour reach 10 tracks, context depth 5, coupling threshold
0.1 fF, as OpenROAD's extractor takes by default) left the SPEF unchanged.

The margins of specification section 16.6 cover the optimistic gaps plus
0.05 ns: the routed repair margin of 0.10 ns against 0.095 ns for
revision A, and the ECO margin of 0.25 ns against 0.140 ns for revision
B. The recovery stage's threshold does not (section 3). Reading the routed
stages' parasitics from the extractor that sign-off uses would remove the
gaps, as the third row shows; it changes every routed repair and so the
layouts, and was not done in release 2.1.

3 Cells that recovery sized down and the ECO sized up
=====================================================

The routed DEFs of run 68 before recovery (``build/flow/droute``), after it
(``build/flow/recover``), of revision A and of revision B were compared by
instance. 4,167 cells changed master across recovery, for 15,368 um2 less
(the stage's log counts 4,219 sized down; its repair afterwards changes some
of them again). Revision B's ECO
resized 89 of them up again, 87 of them repair buffers
(``rebuffer<n>``): 615 um2 in revision A, 798 um2 in revision B, against
991 um2 before recovery. The case that recovery was built to avoid
(design review case 51) thus happens on 2% of its cells, for 183 um2, and
revision B stays under its area goal (1,601,257 um2 against 1,606,200 um2).
The threshold of 0.274 ns was set from release 2.0's optimistic gap on port
paths (0.024 ns); release 2.1's largest optimistic gap, 0.090 ns on revision
B, would give 0.340 ns. Why the ECO found these paths under its margin was
not traced at first. The comparison was made with a short script on the
DEFs and is not a committed check (design review case 58).

Run 71 tried the threshold that release 2.1's gap gives. A copy of run
68's build ran the recovery stage again from the same routed checkpoint
with ``FLOW_RECOVER_GAP=0.090`` (threshold 0.340 ns), then the rest of
revision A and revision B's ECO (``make gds clock eco-gds eco-clock
eco-check`` into ``build/exp`` and ``build/exp_revb``, 1 min 48 s after
the recovery's 46 s). The flow's figures against run 68's:

=========================================== ============== ==============
Figure (flow's own timing and counts)       Run 68         Run 71
=========================================== ============== ==============
Recovery threshold                          0.274 ns       0.340 ns
Cells on paths at or under the threshold    1,513          2,876
Cells sized down, after passes              4,219          4,286
Cells given back in pass 1                  6,305          5,703
Revision A area after recovery              1,598,378 um2  1,598,151 um2
Revision A setup, hold (flow, final)        +0.120, +0.032 +0.125, +0.031
Revision B changes (own count)              548            421
Recovered cells sized up again by the ECO   89             79
=========================================== ============== ==============

The higher threshold freed fewer cells in the first pass but gave fewer
back, so it cost no area, and the ECO made fewer changes. It did not stop
the ECO from sizing recovered cells up: 79 remain, spread over the block
(x 46 to 950 um, y 367 to 1,193 um), not gathered at the memory link. The
gap is therefore not their main cause. The ECO's own log gives three
candidates, none traced per cell: revision B's pin move leaves setup at
-0.176 ns before repair, where recovery timed revision B's constraints on
revision A's pins; the repair extracts selectively (its log: nets not
priced exactly are read about 2% off, small nets 5%); and it repairs 58
capacitance limits first. Run 71's layouts were not signed off, and
release 2.1 keeps the threshold of 0.274 ns; the next release should take
0.340 ns, or the gap of an extraction that matches sign-off's.

4 The kit's extra DRC rules
===========================

Run 70 ran ``make drc-extra``: sign-off's ``drc`` check alone, with the
extra rules, on each revision's final GDS of run 68, four cores each, the
two side by side, with a patience of 6 in both configurations (a time-out
of six hours). Nothing else ran on the machine but short text scripts of
under a minute each (the comparisons of sections 2 and 3). The machine has 15 cores and 47 GB of memory, with a
24 GB swap file added for the run.

Both passed, with no marker on any of the 862 KLayout rules, and the
GDS files equal to their databases::

    PASS  drc          3 of 3 items passed, 2228 s      (revision A)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
                  RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 2236 s      (revision B)

The markers and KLayout's own times are listed below by group of rules,
for each revision, from the check's report files (``drc/*.lyrdb`` and
``drc/*.log`` of ``build/signoff/drc_extra``).

================================================= ======= ====== ====== ========= =========
Rules                                             Count   A      B      Time A    Time B
================================================= ======= ====== ====== ========= =========
Main deck, front end                              41      0      0      381 s     382 s
Main deck, back end                               540     0      0      388 s     389 s
Main deck, wells                                  9       0      0      276 s     276 s
Extra: devices, seal ring, pads, implants, fill   179     0      0      1,867 s   1,858 s
of the front end (Seal, pSD, CntB, NW, npnG2,
Pad, Rsil, Rhi, MIM, Gat and others)
Extra: latch-up (LU.a, LU.c, LU.c1, LU.d, LU.d1)  5       0      0      554 to    571 to
                                                                        1,244 s   1,250 s
Extra: metal slots, metal and via fill (Slt,      88      0      0      506 s     513 s
M1 to M5, M1Fil to TM2Fil, V1 to V4)
Total                                             862     0      0
================================================= ======= ====== ====== ========= =========

The check ran the rules as nine KLayout runs a revision, up to four at a
time, and the whole ``make drc-extra`` took 37 min 19 s of wall time
(17:54:56 to 18:32:15) and 4 h 8 min of processor time. The largest
KLayout run held 5.6 GB, and the machine's memory in use peaked at 34.4 GB
(sampled every two minutes, with the net-by-net comparison script of
section 2 running at the time); the swap file was not touched. Release 2.0's
attempt (run record r14, section 5) shared the machine with its record and
release runs and was swapping when it was stopped at 180 minutes; alone,
the same check needs well under the base time-out of an hour a tool run, so
the patience of 6 was not needed.

The GDS holds no fill shapes, so the fill rules had nothing to judge, and
the density rules, which need the chip's fill, were not run. The SRAMs are
the kit's black boxes and are not checked inside.

5 Open
======

- The flow's setup slack at the slow corner stays over 0.03 ns from
  sign-off's on 7 and 8 of the 20 worst endpoints; the cause is traced to
  the extraction (section 2), and the margins but recovery's cover it.
- Recovery's threshold is below what release 2.1's gap gives, and the ECO
  sizes 89 recovered cells up again (section 3); with the threshold raised
  (run 71) it still sizes 79 up, for causes not traced.
- One track of global-route overflow, the two wiring loops and the port
  register skew of 0.164 ns stay as run record r16 gives them.
