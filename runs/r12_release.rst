=============================================================================
r12  Runs 30 to 32, release 1.2 of both revisions
=============================================================================

1 Runs
======

Release 1.2 adds the memory link's framing check (interface, section 3.1) in
metal alone on the routed 1.1 database of each revision. Three runs made it.

Run 30 built the ECO's stages (``eco/framing_map.tcl``, ``framing_route.tcl``,
``framing_final.tcl``) on copies of release 1.1's routed databases and the
table of spare cells and pins (``eco/framing_spares.csv``). Its layouts were
checked by the flow's timing, the own checks and the equivalence run, and
their views were committed. Its sign-off runs were cut off by a restart of
the machine and did not finish.

Run 31 rebuilt everything from committed files on a new machine. ``make
signoff-checks-framing`` rebuilt both 1.1 databases from the frozen RTL, and
their routed DEFs equal release 1.1's byte for byte::

    f9e798dc9af41cc670173dee72c3cf87  build/flow/final/scu.def
    90fb43c1da8ae6a4a265f676c1ce8973  build/revb/final/scu.def

It then applied the ECO to each and ran the own checks, and ``make
framing-views`` built views equal to those committed from run 30. Sign-off
ran on both changed layouts with ``--record`` and every check but ``lock``,
``design``, ``coverage``, ``mutants`` and ``drc`` (those ran on their own,
the first four on the patched RTL, the last with the kit's extra rules,
section 5). Every check passed but ``gatesim``, whose synthesized netlist
failed ``+test=reset_core`` from every start::

    fail synth/test=reset_core: fails from seed1, seed2, seed3, ones:
    BENCH FAIL, after: 9591.7 ns ERROR cycle 1102: PROTO_COUNT reads 6, the
    bench sent 7 reserved codes

A probe in a copy of the testbench showed cores 1 and 2 answering one snoop
with the reserved status in the same cycle, which the gate-level run's
reseeded traffic brought about and the RTL runs had not. A local bus reports
one protocol error a cycle, so the RTL counts them once (review case 41).
The RTL is frozen. The interface now states the limit, and the testbench
counts such answers and accepts the lower count. The figures of run 31 were
recorded in ``runs/signoff.csv``. The signoff bench, coverage and mutants of
the patched RTL (``--only design,bench,coverage,mutants``) passed before and
after the change.

Run 32 is the release run. A first attempt, from a clean clone of commit
``fb495e0``, rebuilt both 1.1 databases, applied the ECO and passed every
own check up to the equivalence run on the wrong mapping, and then stopped
after 24 minutes: the next step's label held a quote, which broke its time
stamp in the shell. The label was changed, and a clean clone of commit
``45ef147`` ran ``make signoff SIGNOFF_FLAGS=--release`` in one go. It
rebuilt both 1.1 databases, whose routed DEFs again equal release 1.1's,
applied the ECO, whose routed DEFs equal run 31's byte for byte, ran every
own check and built the views, and then ran both sign-off configurations
side by side under the release bars. The GDS files equal run 31's in every
shape (``strmcmp``). The last lines of the two sign-off runs were::

    SIGNOFF PASS scu_r12_revb: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS scu_r12: 31 passed; not applicable: lock, levels, faults

The clone lay outside the project's own folder, where sign-off finds no
lock to compare, so the lock check was not applicable there. Run from the
project's folder on the same commit (``--only lock``), it passed for both
configurations. The record check found every figure equal to run 31's, and
``signoff/pending`` is empty. The excerpt of both reports is
``runs/r12_signoff_report.txt``.

The steps of run 32 took the wall times below, from the step stamps of its
make log, with CI running beside it for its first 22 minutes.

================================================ ============
Step                                             Run 32
================================================ ============
Synthesis to revision A's GDS                    6 min 46 s
Revision A checks, revision B ECO and checks     about 4 min
Framing ECO on both revisions, GDS, change,      8 min 57 s
clock and equivalence checks, own checks
Equivalence run on the wrong mapping             9 min 3 s
Framing runs, patch mutants and views            3 min 3 s
Sign-off runs of both revisions, side by side    78 min 11 s
Whole run                                        110 min 27 s
================================================ ============

2 Release 1.2 against release 1.1
=================================

The figures of release 1.1 (run 29) and release 1.2 (runs 31 and 32) are
listed below. Slack, drop, power and wire length are sign-off's, the clock
figures the project's own script's. Each slack is the worst of the setup,
recovery and output checks, or of the hold, removal and output hold checks,
of its mode and corner. The 1.1 slack at every corner was read again with
``--only slack`` on the 1.1 layouts rebuilt in run 31, which equal run 29's,
and its slow-corner figures equal run 29's.

================================ ============ ============ ============ ============
Figure                           A, 1.1       A, 1.2       B, 1.1       B, 1.2
================================ ============ ============ ============ ============
Setup, func, slow                +0.394 ns    +0.394 ns    +0.371 ns    +0.308 ns
Setup, func, typical             +2.758 ns    +2.712 ns    +1.679 ns    +1.631 ns
Setup, func, fast                +3.409 ns    +3.378 ns    +2.407 ns    +2.377 ns
Hold, func, slow                 +0.228 ns    +0.228 ns    +0.229 ns    +0.229 ns
Hold, func, typical              +0.123 ns    +0.123 ns    +0.123 ns    +0.123 ns
Hold, func, fast                 +0.042 ns    +0.042 ns    +0.042 ns    +0.042 ns
Setup, shift, slow               +13.671 ns   +13.668 ns   +13.670 ns   +13.664 ns
Setup, shift, typical            +17.395 ns   +17.393 ns   +17.395 ns   +17.391 ns
Setup, shift, fast               +19.445 ns   +19.443 ns   +19.444 ns   +19.441 ns
Hold, shift, slow                +0.228 ns    +0.228 ns    +0.229 ns    +0.229 ns
Hold, shift, typical             +0.123 ns    +0.123 ns    +0.123 ns    +0.123 ns
Hold, shift, fast                +0.042 ns    +0.042 ns    +0.042 ns    +0.042 ns
Static IR drop, VDD              1.54%        1.54%        1.56%        1.56%
Power at the workload            45.270 mW    45.275 mW    45.306 mW    45.312 mW
Wire length                      8.133 m      8.141 m      8.337 m      8.345 m
DRC markers, main deck           0            0            0            0
DRC markers, extra rules         0            0            0            0
Antenna faults (sign-off)        0            0            0            0
Clock insertion, every sink      2.804 ns     2.806 ns     2.804 ns     2.809 ns
Clock skew, every sink           0.362 ns     0.359 ns     0.362 ns     0.359 ns
Nets rerouted (own count)        n/a          73           n/a          73
Spare cells used, left           0, 969       28, 941      0, 969       28, 941
Cells added, removed, resized,   n/a          0            n/a          0
moved (sign-off goal)
================================ ============ ============ ============ ============

The figures moved for the reasons below.

- **Setup, ``mem_rd_valid``.** In release 1.2 the input net of
  ``mem_rd_valid`` also reaches the valid register's spare flip-flop, 150 um
  north of the link's receive logic. In revision B, whose pin already sits
  942 um from its port buffer, the path from the pin into a receive slot's
  clock gate becomes the worst at the slow corner, at +0.308 ns against the
  +0.371 ns of 1.1's worst path (from ``mem_rd_data[6]``). The flow read it
  at +0.333 ns, above the ECO's setup margin of 0.25 ns. The same net's path
  into ``rx_count`` was already the worst at the typical and fast corners
  in both revisions, and loses 0.03 to 0.05 ns. Revision A's worst path at
  the slow corner is unchanged.
- **Other slack.** Hold and shift slack move by at most 7 ps. They follow
  the clock tree, whose extracted delay rose by 2 to 5 ps as new wires pass
  beside its nets.
- **Wire length.** The change adds about 8.2 mm of wire and removes about
  0.6 mm in each revision (section 3).
- **Power.** The three spare flip-flops used were clocked already in 1.1.
  The new logic toggles with read beats, which adds less than 0.01 mW.
- **IR drop.** The grid and the cells are unchanged. The worst point of
  revision B moved to a neighbouring cell by a fraction of a millivolt.

3 The ECO's own figures
=======================

The ECO maps the patch's logic onto 28 spare cells in six clusters and moves
16 pins of existing cells to new nets (specification, section 14.7). Its
own figures, from ``scripts/framing_report.py`` and the stage logs, are the
same in both revisions except where two values are given (A, B).

===================================== ==========================================================
Figure                                Value
===================================== ==========================================================
Spare cells used by type              8 NOR2, 5 NAND2, 4 XOR2, 3 MUX2, 3 AND-OR, 3 flip-flops,
                                      2 buffers, no inverter, tie or diode
Spare cells used by cluster           ``spare_counters`` 7, ``spare_grid_03_03`` 9,
                                      ``spare_grid_03_04`` 5, ``spare_grid_03_02`` 4,
                                      ``spare_grid_02_03`` 2, ``spare_mem_rx`` 1
Spare cells left                      941 of 969: 106 NOR2, 109 NAND2, 53 XOR2, 54 MUX2, 54
                                      AND-OR, 111 flip-flops, 55 buffers, 114 inverters, 114
                                      diodes, 171 ties
Pins connected, register nets renamed 96, 3
Nets touched by the change            61
Nets that differ from 1.1             73: the 61, 9 beside them rerouted by the router, and
                                      the old names of the 3 renamed register nets
Wire added, by layer (um)             A: Metal1 21.6, Metal2 2,790.2, Metal3 1,028.8, Metal4
                                      2,734.9, Metal5 1,623.5, total 8,199.0
                                      B: 22.8, 2,857.7, 1,324.8, 2,649.1, 1,347.1, total 8,201.5
Wire removed, by layer (um)           A: 25.7, 197.5, 330.5, 0.0, 3.8, total 557.6
                                      B: 25.2, 192.3, 324.7, 0.0, 36.5, total 578.7
Antenna repairs                       3 jumpers to a higher layer by the global router, no
                                      spare diode connected
New paths, slow corner                setup +1.545 ns (A), +0.333 ns (B), both from
                                      ``mem_rd_valid``; hold +0.372 ns (A), +0.371 ns (B)
New paths, fast corner                setup +3.378 ns (A), +2.381 ns (B); hold +0.141 ns,
                                      the valid register's output to a scan input
Flow slack before and after, slow     setup +0.416 ns (A), +0.282 ns (B) both times; hold
                                      +0.229 ns (A), +0.230 ns (B)
Flow slack before and after, fast     hold +0.041 ns both times
Detailed route faults                 0 violations; 1 wiring fault, a loop on ``net60649``
                                      that the 1.1 database already holds
===================================== ==========================================================

The ECO's first step reads the 1.1 database and times it on parasitics
extracted from its routed wires, with sign-off's extraction rules, as the
routed stages of the flow have done since release 1.1 (``framing start``
above, equal to release 1.1's flow slack). The final stage times the
changed layout the same way and lists the worst new paths, those through a
touched net. The spare flip-flops keep their clock leaves, the synchronized
``rst_core_n`` and their places on the scan chains, which the routed
floorplan check and the scan shift of section 4 confirm.

4 Own checks
============

The project's own checks of the 1.2 layouts are listed below, from run 31
and again in run 32.

============================================ ======================= =======================
Check                                        Revision A              Revision B
============================================ ======================= =======================
ECO change limit (instances added, removed,  0 of 0                  0 of 0
resized, moved; SRAMs; clock tree cells)
Floorplan and utilization (routed)           0 faults, 47.7%         0 faults, 47.7%,
                                                                     memory link north
Scan shift through every chain               16 of 16, 2,910 cycles  16 of 16, 2,910 cycles
Reset X check (patched RTL)                  52 outputs known        the same RTL
Clock insertion and skew, every sink         2.806 ns, 0.359 ns      2.809 ns, 0.359 ns
Equivalence with the patched RTL (own run)   EQUIVALENT              EQUIVALENT
Equivalence on a wrong mapping               NOT-EQUIVALENT, the     n/a
                                             changed gate named
Framing run, patched and frozen RTL          pass; fails in all 9    the same RTL
                                             faulty cases
Mutants on the patch's lines                 29 of 29 caught         the same RTL
Views against netlist, DEF, constraints and  0 faults, 7 views, LEF  0 faults, 7 views, LEF
release 1.1                                  and pins equal 1.1's    and pins equal 1.1's
============================================ ======================= =======================

The wrong mapping takes bit 1 of ``PROTO_COUNT`` in place of bit 0 into the
carry of three events, and the equivalence run names
``spare_counters_nand0`` among the gates whose change can mend it. The
mutant check failed, as it must, on a table holding the last flag register's
reset value, which changes no output. ``scripts/framing_report.py`` failed on
the 1.1 DEFs of revisions A and B, whose cells differ.

5 Kit's extra DRC rules
=======================

The kit's extra DRC rules ran once on each changed GDS file, by the drc check
alone with an output folder of its own (``make drc-extra-1.2``, four cores
each, side by side with the other runs). The check ran the main deck and the
extra rules, 862 KLayout rules in all, and found no marker in either
revision (no item in any of the marker databases)::

    signoff 1.6d: scu_r12 (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 6291 s
            note: density was not checked
    signoff 1.6d: scu_r12_revb (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 6274 s
            note: density was not checked

The rules fall into the same groups as in release 1.1 (``runs/r11``,
section 4), and no rule of any group had a marker, so nothing was fixed and
nothing is listed in ``signoff/pending``. The GDS holds no fill shapes and
the density rules were not run. The SRAMs are the kit's black boxes. The
runs checked the GDS files of run 31, whose shapes equal those of run 32
(section 1).
