=============================================================================
r11  Runs 26 to 29, release 1.1 of both revisions
=============================================================================

1 Runs
======

Release 1.1 rebuilds revision A from the frozen RTL with the pins in channel
and index order, 57 spare cell clusters and a load on ``mem_rd_last``, times
the routed stages and the ECO on sign-off's parasitics, and applies the
revision B ECO again. Four runs made it.

Run 26 was the first routed layout with the spare clusters and the new pin
order. Its routed repair aimed at a setup margin of 0, as in release 1.0, and
the flow read the worst setup path at +0.065 ns on sign-off's parasitics:
the directory's write-data registers behind weak inverters and buffers on
0.15 pF. The routed repair then got a setup margin of its own (0.10 ns), and
the ECO's setup margin rose to 0.25 ns once the flow's gap to sign-off was
measured (run record ``runs/r10``).

Run 27 is that layout. Its flow slack was +0.416 ns setup and +0.041 ns hold
for revision A, and its sign-off without the DRC deck passed every check it
reached but one: the structure check failed on the ``[[allow]]`` entry that
still listed ``mem_rd_last`` as an unread input, and the entry was removed.
The runs were stopped after the timing, equivalence and placement checks to
free the machine. The kit's extra DRC rules ran on both of its GDS files
(section 4). Run 28 recorded the figures of run 27's layouts with
``--record`` on the checks that carry them.

Run 29 is the release run. A clean clone of commit ``58decb7`` ran
``make signoff-checks-scu signoff-checks-scu_revb views``, which rebuilt
revision A from the RTL, applied the ECO, ran the own checks and built the
views of both revisions. The clone was then moved on to commit ``353f658``,
which adds only the recorded figures of run 28 to ``runs/signoff.csv``, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUN_CORES=6`` found every
layout and view up to date, ran the own checks again and then both sign-off
runs side by side under the release bars. The routed DEFs of run 29 equal
those of run 27 byte for byte, and its GDS files equal run 27's in every
shape (``strmcmp``), differing only in their time stamps. The last lines of
the two sign-off runs were::

    SIGNOFF PASS scu_revb: 32 passed; not applicable: levels, faults
    SIGNOFF PASS scu: 31 passed; not applicable: frozen, levels, faults

The sign-off runs took 70 minutes side by side, and the whole run, with the
layout steps, 90 minutes. Under the release bars nothing may be open, and
``signoff/pending`` is empty. The record check compared both revisions with
the figures of run 28 and found all within 2%.

2 Release 1.1 against release 1.0
=================================

The figures of run 25 (release 1.0) and run 29 (release 1.1) are listed
below. Slack and power are sign-off's, the clock and utilization figures the
project's own scripts'.

============================== ============ ============ ============ ============
Figure                         A, 1.0       A, 1.1       B, 1.0       B, 1.1
============================== ============ ============ ============ ============
Setup slack, func, slow        +0.312 ns    +0.394 ns    +0.079 ns    +0.371 ns
Setup slack, func, typical     +2.791 ns    +2.758 ns    +1.535 ns    +1.679 ns
Hold slack, func, fast         +0.074 ns    +0.042 ns    +0.073 ns    +0.042 ns
Setup slack, shift, slow       +13.89 ns    +13.67 ns    +13.89 ns    +13.67 ns
Hold slack, shift, fast        +0.074 ns    +0.042 ns    +0.073 ns    +0.042 ns
Register skew (sign-off)       0.252 ns     0.344 ns     0.252 ns     0.344 ns
Port skew (sign-off)           0.111 ns     0.147 ns     0.109 ns     0.155 ns
Static IR drop                 2.25%        1.54%        2.25%        1.56%
Power at the workload          44.72 mW     45.27 mW     44.78 mW     45.31 mW
Cells placed, fill excluded    85,527       84,587       85,544       84,591
Cell area (um2)                1,594,199    1,602,966    1,594,293    1,602,995
Utilization (sign-off)         47.72%       47.88%       47.72%       47.88%
Wire length                    7.89 m       8.13 m       8.09 m       8.34 m
Timed, excepted endpoints      85,880,      86,338,      85,880,      86,338,
                               23,940       24,168       23,940       24,168
Clock insertion, every sink    2.822 ns     2.804 ns     2.822 ns     2.804 ns
Clock skew, every sink         0.470 ns     0.362 ns     0.470 ns     0.362 ns
Sinks                          14,414       14,528       14,414       14,528
Utilization (own script)       47.6%        47.7%        47.6%        47.7%
Spare cells                    0            969          0            969
Global-route overflow          68 tracks    98 tracks    n/a          n/a
DRC markers, main deck         0            0            0            0
DRC markers, extra rules       not run      0            not run      0
ECO, own count                 n/a          n/a          18           8
ECO, sign-off cells changed,   n/a          n/a          2,           4,
nets rerouted                                            708          353
Clock tree cells changed       n/a          n/a          0            0
============================== ============ ============ ============ ============

The figures moved for the reasons below.

- **Setup.** Revision A gained 0.08 ns because the flow now repairs setup
  on extracted wires to 0.10 ns, where release 1.0 repaired only hold after
  routing. Revision B gained 0.29 ns because the ECO repairs the memory link
  outputs to 0.25 ns in a timing that reads them 0.18 ns worse than sign-off
  does. The typical and shift figures follow the new placement.
- **Hold.** Both revisions lost 0.03 ns. The routed hold repair aims at
  0.03 ns on sign-off's parasitics, which now agree with sign-off's within
  0.005 ns, where release 1.0 repaired on a flow timing that read some
  endpoints up to 0.023 ns low and so stopped further from the bound.
- **Clock.** The own clock script now times on sign-off's parasitics and
  cell views, and the tree was built again on the new placement. Insertion
  fell from 2.822 to 2.804 ns and skew from 0.470 to 0.362 ns, over 14,528
  sinks (the 114 spare flip-flops included).
- **Skew and IR drop.** The tree was built on the new placement. Sign-off's
  register skew rose from 0.252 to 0.344 ns and its port skew from 0.11 to
  0.15 ns, both within their limits. The worst point of static drop in
  release 1.0 was a memory link port buffer crowded at the east edge
  (26.9 mV). With the memory pins spread over the middle of their third, the
  worst point is a clock leaf buffer (18.5 mV, 1.54%).
- **Cells and area.** Synthesis is unchanged (57,353 cells). The spare
  clusters add 969 cells and 14,789 um2. The placed cells still fell by
  about 940, and the cell area rose by 8,800 um2, because the routed setup
  repair sized cells up where release 1.0 had added buffers before the tree.
- **Wire length and overflow.** The pins moved to channel and index order,
  centred in their eighths and in the memory third, and the placement moved
  with them. Wire grew by 3% in revision A, and global routing ended with
  98 tracks of overflow against 68, which detailed routing cleared.
- **ECO.** The own count fell from 18 to 8 instances (4 antenna diodes and
  4 cells sized up: three memory write-data flip-flops and one buffer).
  Sign-off counts 4 changed cells and 353 rerouted nets against 2 and 708.
- **Endpoints.** The 114 spare flip-flops add 458 timed endpoints, about
  four each over the two modes, and 228 excepted ones, their reset pins in
  shift under exceptions 8 and 9 (specification, section 12.4).
- **Power.** Up by 0.55 mW, from the spare flip-flops' clock pins and the
  larger cells.

3 Own checks
============

The project's own checks of run 29 are listed below.

============================================ ======================= =======================
Check                                        Revision A              Revision B
============================================ ======================= =======================
Floorplan and utilization (routed)           0 faults, 47.7%         0 faults, 47.7%,
                                                                     memory link north
Pin order (routed)                           94 of 94 buses, every   the same, memory link
                                             channel together        north
Spare clusters (routed)                      57 of 969 cells, 114    the same
                                             flip-flops on their
                                             chains' clock and reset
                                             roots, six within 63 um
                                             of their registers
Scan shift through every chain               16 of 16, 2,910 cycles  16 of 16, 2,910 cycles
Reset X check (RTL)                          52 outputs known        the same RTL
Clock insertion and skew, every sink         2.804 ns, 0.362 ns      2.804 ns, 0.362 ns
ECO change (instances, SRAMs, clock tree,    n/a                     8 of 2,000, 10 in
port flip-flop leaves)                                               place, 0, 0 moved
Views against netlist, DEF and constraints   0 faults, 7 views       0 faults, 7 views
============================================ ======================= =======================

The spare clusters beside registers lay 33 um (memory link receive), 58 um
(memory link request), 59 um (AXI4-Lite), 31 um (counters), 24 um (local bus
0) and 63 um (local bus 1) from the centres of their registers. The floorplan
check failed, as it must, on a placed DEF with a core pin moved, with bits 5
and 6 of ``core3_wd_data`` swapped, and with a spare flip-flop's reset moved
to its tie cell, and the views check on views with a pin moved, a bus
narrowed, a model cut short, a shift-model pin removed and ``mem_rd_last``
without arcs (CI and ``make views-selftest``).

4 Kit's extra DRC rules
=======================

A release of over 10,000 cells leaves the kit's extra DRC rules out, so they
were run once on each revision's final GDS of run 27, by the drc check alone
with an output folder of its own (the commands of ``make drc-extra``, at
three cores each and side by side). The check ran the main deck and the extra rules, 862 KLayout
rules in all, and found no marker in either revision::

    signoff 1.6d: scu (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 9048 s
            note: density was not checked
    signoff 1.6d: scu_revb (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 8982 s
            note: density was not checked

The markers are listed below by group of rules, for each revision. No rule of
any group had a marker, so nothing was fixed in the flow and nothing is
listed in ``signoff/pending``.

================================================= ======= ========== ==========
Rules                                             Count   Revision A Revision B
================================================= ======= ========== ==========
Main deck, front end                              41      0          0
Main deck, back end                               540     0          0
Main deck, wells                                  9       0          0
Extra: devices, seal ring, pads, implants, fill   179     0          0
of the front end (Seal, pSD, CntB, NW, npn, Pad,
Gat, Rsil, Rhi, MIM, TGO, GFil and others)
Extra: latch-up (LU)                              5       0          0
Extra: metal slots, metal and via fill (Slt,      88      0          0
M1 to M5, M1Fil to TM2Fil, V1 to V4)
Total                                             862     0          0
================================================= ======= ========== ==========

The GDS holds no fill shapes, so the fill rules had nothing to judge, and the
density rules, which need the chip's fill, were not run. The SRAMs are the
kit's black boxes and are not checked inside. Each run took about two and a
half hours, with other runs on the machine.

5 Not checked
=============

The density rules were not run, the SRAMs are black boxes in LVS and DRC,
and 512 of the 46,715 RTL compare points rest on random cycles. Fill on the
metal layers is left to the chip. The extra DRC rules ran on run 27's GDS
files, which hold the same shapes as run 29's, and not on run 29's files
themselves.
