=============================================================================
r07  Run 23, revision A by make signoff from a clean clone
=============================================================================

1 Run
=====

Run 23 is ``make signoff SIGNOFF_CORES=8`` in a fresh clone of commit
``6ceecb4``, with an empty build folder and nothing run by hand. The layout
steps ran at four threads (``FLOW_THREADS``, and four router threads fixed in
the routing script), and the sign-off run at eight. The target rebuilt
synthesis through the GDS, ran the clock, floorplan, scan shift and reset X
checks, regenerated the supply feed points, and ran the whole sign-off of
``scu``. It reached the end, and its last line was::

    SIGNOFF PASS scu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sources of ``rtl/``, ``constraints/`` and ``flow/`` were those of run 22
(commit ``9c6e239``), and the routed DEF and netlist came out byte for byte
equal to run 22's, so every figure below repeats run 22's. The new outline
goal passed (die area 5,734,048 um2 against at most 5,734,100 um2).

2 Wall times
============

The steps took the wall times below, read from the step stamps of the make
log and the times of the stage logs.

===================================================== ==========
Step                                                  Wall time
===================================================== ==========
Synthesis                                             30 s
Floorplan, macros, pins, grid, scan swap, placement   33 s
Scan stitching and detailed placement                 23 s
Clock tree and repair                                 1 min 54 s
Shift mode repair                                     5 s
Global route and repair                               40 s
Detailed route, repair, fill and checks               1 min 34 s
GDS merge                                             16 s
Clock check (own script)                              11 s
Floorplan and utilization check (own script)          25 s
Scan shift through 16 chains (own script)             9 s
Reset X check (own script) and feed points            1 s
Sign-off run, 30 checks at eight cores                67 min 37 s
Whole run                                             74 min 18 s
===================================================== ==========

The sign-off run's clock was mostly the decks (DRC ended at 53 minutes), the
RTL comparison with its random cycles (64 minutes) and the exceptions and
constraints audit at the slow corner, which runs on one thread.

3 Figures
=========

The figures of run 23 are set against those of run 22 below. None moved.

================================ ============== ==============
Figure                           Run 22         Run 23
================================ ============== ==============
Setup slack, func, slow          +0.312 ns      +0.312 ns
Hold slack, func, fast           +0.074 ns      +0.074 ns
Clock latency (sign-off)         2.660 ns       2.660 ns
Register skew (sign-off)         0.252 ns       0.252 ns
Port skew (sign-off)             0.111 ns       0.111 ns
Insertion, own script            2.822 ns       2.822 ns
Skew, own script                 0.470 ns       0.470 ns
Static IR drop                   2.25%          2.25%
Power at the workload            44.7 mW        44.7 mW
Cells after synthesis            57,353         57,353
Utilization (own script)         47.6%          47.6%
Die area (um2)                   5,734,048      5,734,048
DRC markers                      0              0
Cycles per fill, miss latency    4.0, 8         4.0, 8
Mutants, all and control         93.3%, 70%     93.3%, 70%
================================ ============== ==============

4 Worst paths
=============

The five worst setup paths of ``clk_core`` in the functional mode at the slow
corner are listed below, from the sign-off run's report.

=== ==================================== ==================================== ================== =========
No. Start point                          End point                            Units              Slack
=== ==================================== ==================================== ================== =========
1   ``u_bridge1.line_alloc[62]``         ``u_bridge1.breq_wb_ready``          Bridge 1           +0.312 ns
2   ``u_bridge0.line_drain[63]``         ``u_bridge0.cand_addr[25]``          Bridge 0           +0.316 ns
3   ``u_bridge0.line_drain[63]``         ``u_bridge0.eng_addr[25]``           Bridge 0           +0.322 ns
4   ``u_port6.u_snp.in_ready``           ``u_bridge1.gq_buf_line[1]``         Port 6 to bridge 1 +0.350 ns
5   ``u_bridge0.line_drain[63]``         ``u_bridge0.cand_addr[26]``          Bridge 0           +0.362 ns
=== ==================================== ==================================== ================== =========

Path 1 is limited by logic depth. Synthesis built the search for a free line
among the 64 writeback buffer lines as a ripple of about 30 alternating
and-or-invert gates, which takes about 4.2 ns of the path. Paths 2, 3 and 5 are the
drain engine's choice of the next line to write back. They pass a similar
ripple over the 64 line states and then a 64-to-1 address multiplexer, whose
select nets carry 50 to 73 fF with 0.5 to 0.7 ns of slew. Path 4 runs from core port
6's snoop handshake into bridge 1's request queue, through the comparison of
a line address with the buffered lines (XNOR, NOR4 and NAND4 stages) and a
weak NOR2 that drives 73 fF with 0.94 ns of slew. None of them touches a
port or a macro, and none changes in revision B.

The three worst hold paths in the functional mode at the fast corner are
listed below.

=== ==================================== ===================================== =========
No. Start point                          End point                             Slack
=== ==================================== ===================================== =========
1   ``u_directory.port_din23[38]``       ``u_directory.u_bank0_way23.u_macro`` +0.074 ns
2   ``u_directory.port_din23[38]``       ``u_directory.u_bank1_way23.u_macro`` +0.075 ns
3   ``u_directory.port_din23[28]``       ``u_directory.u_bank0_way23.u_macro`` +0.075 ns
=== ==================================== ===================================== =========

All three end at a filter SRAM's data input, whose hold requirement at the
fast corner is the largest of the block. The write data register sits beside
the macro with delay cells between them. The hold repair aims at 0.1 ns
before routing and 0.03 ns on extracted wires, so these ends are held at that
margin and no more. The three are the same ends as in run 22.

5 Global route overflow
=======================

Global routing of run 23 ended with 68 tracks of overflow on 49 gcell edges,
none short of tracks in absolute terms, and detailed routing cleared them.
By layer, the overflow is 46 tracks on Metal2, 8 on Metal3, 6 on Metal1, 5
on Metal4 and 3 on Metal5, so 51 tracks lie on vertical edges and 17 on
horizontal ones. By region:

- 27 tracks in the east band at y 1,700 to 1,710 um, x 1,868 to 1,904 um,
  where the memory link's nets leave the north end of its middle third
  beside the filter column. This is the corridor that revision B's moved
  nets take north.
- 18 tracks at the east corners of the bridges' 256x32 SRAMs (x 1,190 to
  1,206 um, y 2,444 and y 525 um), where the buffer channels open.
- 9 tracks at the west end of the lowest filter SRAM (x 1,076 um,
  y 781 to 792 um).
- The rest in single gcells inside the bridges' cell areas.

6 Not checked
=============

The kit's extra DRC rules and the density rules were not run, the SRAMs are
black boxes in LVS and DRC, and 513 of the 46,740 RTL compare points rest on
random cycles rather than a proof, as in run 22.
