=============================================================================
r14  Runs 40 to 42, release 2.0 of both revisions
=============================================================================

1 Runs
======

Run 40 rebuilt run 39's layouts on a new machine from commit ``47377ca``
with ``make route gds clock eco eco-gds eco-clock eco-check views``, at four
threads. Every committed view of ``views/2.0`` came out equal byte for byte
(``cmp``), and the routed DEFs were::

    d1f87ab899c1b2e95328853dd14161f6  build/flow/final/scu.def
    c9c97c1722a240a097784860086fbea9  build/revb/final/scu.def

Sign-off then ran on both layouts with ``--record``: the RTL checks of
revision A's configuration on their own (``--only bench,coverage,mutants``),
and every check of both configurations but ``lock``, ``coverage``,
``mutants``, ``gatesim``, ``equiv``, ``rtl``, ``drc``, ``lvs``, ``rebuilt``,
``levels`` and ``faults``, which the release run makes. Revision A's layout
run also left out the bench, which its RTL run had made. Every check that ran
passed, except that revision A's ``goals`` found no bench figures in a run
without the bench and failed on them. The figures were recorded in
``runs/signoff.csv``, the bench's from the RTL run. The kit's
extra DRC rules ran on both GDS files beside them (section 5). In a clone of
release 1.2's commit, ``45ef147``, ``make framing`` rebuilt the 1.1
databases of both revisions, whose routed DEFs equal release 1.1's byte for
byte (run record r12, section 1), and applied the framing ECO to each. Those
1.2 layouts gave the 1.2 figures of sections 2 and 3 that release 1.2's
records do not hold.

Run 41 was the first release run, from a clean clone of commit
``d2beb35``. It rebuilt both layouts, whose routed DEFs equal run 40's, and
passed every own check. Its two sign-off runs then shared the machine with
the kit's extra DRC rules of run 40, which held about 22 GB, and 11 minutes
in the kernel stopped a process of revision B's run for want of memory::

    Out of memory: Killed process 19381 (python3) total-vm:12504604kB, anon-rss:8634052kB
    make[1]: *** [Makefile:109: signoff-run-scu_125_revb] Killed

The run was stopped there, since a release gives both verdicts in one run.
``make ci`` then ran from a clean clone of commit ``8db5705`` with an empty
``HOME`` and passed in 16 min 29 s, beside the extra DRC rules.

Run 42 is the release run. A clean clone of commit ``8db5705`` ran ``make signoff
SIGNOFF_FLAGS=--release`` in one go, with a 24 GB swap file added to the
machine after run 41 and the extra DRC rules of run 40 still running for its
first 54 minutes. It rebuilt both layouts, whose routed DEFs again equal run
40's, ran every own check (section 4), built the views, which equal the
committed ``views/2.0`` byte for byte, and ran both sign-off configurations
side by side under the release bars. The last lines of the two sign-off
runs were::

    SIGNOFF PASS scu_125_revb: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS scu_125: 30 passed; not applicable: lock, frozen, levels, faults

The record check found every figure within its bound of run 40's. The lock
check is not applicable in a clone outside the project's folder. Run from
the project's folder on the same commit (``--only lock``), it passed for
both configurations. The ``drc`` check ran the main deck (590 rules), which
a release of this size keeps to, and found no marker. The ``rtl`` check
proved 13,845 of 14,356 registers' next states and every output, clock,
reset and macro input equal to the RTL, and the other 511 of 46,743 compare
points rest on 64 random runs of 20,000 cycles (513 in release 1.2). The
excerpt of both reports is ``runs/r14_signoff_report.txt``, and
``signoff/pending`` is empty.

2 Release 2.0 against release 1.2
=================================

The figures of release 1.2 (run 32) and release 2.0 (runs 40 and 42) are
listed below. Slack, drop, power and wire length are sign-off's, the clock
figures the project's own script's. Each slack is the worst of the setup,
recovery and output checks, or of the hold, removal and output hold checks,
of its mode and corner. Release 1.2 is signed off at 8.695 ns and release
2.0 at 8.0 ns.

================================ ============ ============ ============ ============
Figure                           A, 1.2       A, 2.0       B, 1.2       B, 2.0
================================ ============ ============ ============ ============
Period of ``clk_core``           8.695 ns     8.0 ns       8.695 ns     8.0 ns
Setup, func, slow                +0.394 ns    +0.157 ns    +0.308 ns    +0.256 ns
Setup, func, typical             +2.712 ns    +1.846 ns    +1.631 ns    +1.409 ns
Setup, func, fast                +3.378 ns    +2.740 ns    +2.377 ns    +2.048 ns
Hold, func, slow                 +0.228 ns    +0.252 ns    +0.229 ns    +0.252 ns
Hold, func, typical              +0.123 ns    +0.159 ns    +0.123 ns    +0.150 ns
Hold, func, fast                 +0.042 ns    +0.054 ns    +0.042 ns    +0.054 ns
Setup, shift, slow               +13.668 ns   +13.556 ns   +13.664 ns   +13.553 ns
Setup, shift, typical            +17.393 ns   +17.400 ns   +17.391 ns   +17.398 ns
Setup, shift, fast               +19.443 ns   +19.549 ns   +19.441 ns   +19.549 ns
Hold, shift, slow                +0.228 ns    +0.252 ns    +0.229 ns    +0.252 ns
Hold, shift, typical             +0.123 ns    +0.159 ns    +0.123 ns    +0.150 ns
Hold, shift, fast                +0.042 ns    +0.054 ns    +0.042 ns    +0.054 ns
Static IR drop, VDD              1.54%        1.64%        1.56%        1.58%
Static IR drop, VSS              n/a          1.09%        n/a          1.09%
Power at the workload            45.275 mW    53.321 mW    45.312 mW    53.424 mW
Energy of the workload run       1,013 nJ     1,098 nJ     n/a          1,100 nJ
Wire length                      8.141 m      8.202 m      8.345 m      8.382 m
Cells after synthesis            57,801       59,557       57,801       59,557
Standard-cell area               1,602,966    1,650,124    1,602,995    1,653,334
                                 um2          um2          um2          um2
Utilization, macros included     47.7%        48.6%        47.7%        48.6%
(own script)
Clock insertion, every sink      2.806 ns     2.417 ns     2.809 ns     2.412 ns
Clock skew, every sink           0.359 ns     0.318 ns     0.359 ns     0.319 ns
Port register skew (sign-off)    0.147 ns     0.099 ns     0.155 ns     0.095 ns
Hold delay cells                 1,899        1,519        1,899        1,519
DRC markers, main deck           0            0            0            0
DRC markers, extra rules         0            not finished 0            not finished
Antenna faults (sign-off)        0            0            0            0
Cells changed by revision B      n/a          n/a          0 (ECO of    292 (own),
                                                           1.2)         480 (goal)
================================ ============ ============ ============ ============

The figures moved for the reasons below.

- **Setup.** The period is 0.695 ns shorter. Revision A's worst path at
  the slow corner is now the bridge's global request register
  (``u_local1.breq_valid`` to ``u_bridge1.gq_addr[17]``), at +0.157 ns,
  where release 1.2's was at +0.394 ns at the longer period. In revision B
  the reset recovery into ``u_rst_core.u_sync`` binds at +0.256 ns, and the
  worst setup path, in bridge 1, is at +0.267 ns. The ECO's setup repair,
  whose margin is 0.25 ns, works on every path, and it raised the bridge
  match class from +0.150 to +0.270 ns (section 3). At the
  typical and fast corners the memory link's receive path from
  ``mem_rd_valid`` binds in both revisions, as in 1.2, and loses most of
  the 0.695 ns.
- **Hold.** Hold gains 12 to 36 ps at every corner. The clock tree is
  0.39 ns shorter at the slow corner, so the 5% derate on the clock paths
  takes less off each check, and the four filter SRAMs are clocked 0.15 ns
  early, which adds that much hold on the paths into them (specification,
  section 13.3). Each share was not measured. With the same repair margin
  the hold repair placed 380 fewer delay cells.
- **Shift.** In release 2.0 shift setup is the reset recovery from
  ``rst_core_n`` into a bridge line address register, in both revisions. It
  reads 0.11 ns less than release 1.2's worst shift figure at the slow
  corner and 0.11 ns more at the fast one. Release 1.2's shift paths were not
  read again, so the cause is not known. Shift hold follows functional hold, since
  the same paths bind.
- **Clock tree.** The tree was built anew on the 2.0 placement with the
  settings of release 1.2 but for the filter SRAMs' advance. Its builder
  chose stronger buffers: of the cells named ``clk*`` in the netlist, 1,325
  are 8x and 16x buffers against 966 in release 1.2, and 505 are 1x and 2x
  against 692. The insertion delay fell by 0.39 ns and the skew over every
  sink by 0.04 ns. The port registers' skew fell with it.
- **Power.** The workload runs 8.7% faster, and its energy rose by 8.3%,
  from 1,013 to 1,098 nJ. Register energy rose from 410 to 461 nJ and clock
  tree energy from 264 to 289 nJ, because the memory link's receive slots
  and line tags, which release 1.2 clocked only through their gates, now
  take every clock edge and load through data enables. SRAM energy is
  unchanged at 296 nJ, and logic energy rose from 44 to 51 nJ with the
  cells that synthesis and repair add at 8.0 ns.
- **IR drop.** The drop follows the power. Revision A's worst point on
  ``VDD`` is a memory link input buffer at the east edge, at y = 1,319 um,
  and revision B's a repair buffer 78 um inside the edge at the same
  height. The worst ``VSS`` point is one cell at the west edge in both.
- **Wire length, cells and area.** Synthesis at 8.0 ns gives 1,756 more
  cells than release 1.2's patched RTL at 8.695 ns, and the routed layout
  2.9% more cell area. The wire grows by 0.7% (A) and 0.4% (B).
- **Revision B's change.** Release 1.2 was a metal-only change, which
  touched no cell. Revision B's ECO of release 2.0 moves and upsizes the 190
  port cells and repairs the moved nets: 292 instances by the project's
  count (fill cells left out), 480 by sign-off's goal count, which also
  counts the fill cells that the ECO removed and placed again, against the
  limit of 2,000.

3 Worst paths by class
======================

``make classes`` with ``CLASS_STAGE=final`` times a routed checkpoint as the
flow's routed stages do, on wires extracted with sign-off's rules, and gives
the worst setup slack of each path class at the slow corner. Release 1.2's
revision A layout, rebuilt in run 40, was timed with the same script at its
own constraints (8.695 ns). A class whose worst path is more than 1 ns from
failing is shown as over 1.0.

================= ========= ========= ========= ================================================================
Class             A, 1.2    A, 2.0    B, 2.0    Worst path of revision A, 2.0
================= ========= ========= ========= ================================================================
Filter read       +0.621    +0.640    +0.641    ``u_bank0_way23.u_macro/A_DOUT[8]`` to its capture
Directory word    +0.416    +0.396    +0.417    ``s2_addr[11]`` to ``port_din23[32]``
Directory, other  +0.670    +0.299    +0.396    ``s2_addr[6]`` to ``dec_req_snp[1]``
Bridge match      +0.571    +0.150    +0.270    ``u_bridge1.g_slot[0].op_q[2]`` to ``gq_addr[13]``
Bridge, other     +0.562    +0.287    +0.365    ``u_local0.breq_valid`` to ``u_bridge0.u_offer_gate``
Memory input      over 1.0  +0.565    +0.298    ``mem_rd_valid`` to ``g_rx[0].data_q[13]``
Memory output     over 1.0  over 1.0  +0.317    (B: ``mem_req_tag[1]``)
Core input        over 1.0  over 1.0  +0.733    (B: ``core5_wd_valid`` to ``u_port5.u_wd.in_ready``)
Core output       over 1.0  over 1.0  over 1.0
Clock-gate enable +0.523    +0.288    +0.330    ``s2_addr[11]`` to ``u_mem_link.g_queue[0].u_cg_slot``
In-flight table   over 1.0  +0.661    +0.646    ``u_mem_link.rx_read[2]`` to ``u_inflight.ift_freed``
Local bus         over 1.0  +0.987    +0.987    ``g_entry[13].u_state.copy_c[2]`` to ``u_local1.line_wait[2]``
Memory link       +0.706    +0.383    +0.426    ``s2_addr[11]`` to ``u_mem_link.u_credits.copy_c[3]``
Reset             +0.976    +0.264    +0.268    ``rst_core_n`` to ``u_rst_core.u_sync.q``
Other             over 1.0  +0.643    +0.655    ``u_local1.g_order[3].head[1]`` to ``u_port7.u_rd.out_data[72]``
================= ========= ========= ========= ================================================================

The flow's routed timing reads a few paths up to 0.04 ns below sign-off
(section 6), so the worst class figure of revision A, +0.150 ns, lies under
sign-off's +0.157 ns. The directory word and the bridge match, the two
classes that the plan expected to miss (design review, cases 42 and 43),
kept +0.396 and +0.150 ns in revision A at 8.0 ns. The filter read, which
missed by 0.58 ns in run 34, meets by 0.64 ns with the capture places and
the clock advance (case 48). The memory input class is the receive path
from ``mem_rd_valid`` through the data enables (case 44); in revision B it
runs about 940 um from the moved pin and meets by 0.298 ns. The reset class
is the recovery from ``rst_core_n`` into the first stage of its
synchronizer, bounded by its maximum delay of 7.74 ns (specification,
sections 12.4 and 16.4).

4 Own checks
============

The project's own checks of run 42 are listed below, from its make log.
Each also ran in run 41 with the same result.

=============================== ============================================================
Check                           Result
=============================== ============================================================
Routed floorplan, A and B       0 faults: aspect 1.401, utilization 48.6% against 47%, ten
(``check_floorplan.py``)        SRAMs in place and orientation, 2,135 pins on their edges,
                                94 buses in index order, channel order of every port group,
                                Metal1 to Metal5 tracks, no signal above Metal5, scan chain
                                ends, and the six named spare clusters 40 to 72 um from
                                their registers
Scan shift, A and B             16 chains flushed in 2,910 cycles, 14,515 flip-flops, chain
(``scan_shift_sim``)            lengths 81 to 963
Reset X check                   52 control outputs known after reset, 36,868 samples; core 0
                                ready 4,486.1 ns after release with 8 read-data credits
Clock over every sink, A        2.099 to 2.417 ns, skew 0.318 ns, 14,531 sinks, 0 faults
Clock over every sink, B        2.093 to 2.412 ns, skew 0.319 ns, 14,531 sinks, 0 faults
Revision B change               292 instances changed (limit 2,000), 0 added or removed, ten
(``check_eco.py``)              SRAMs in place, 0 of 3,364 clock-tree cells changed, 0 new
                                instances on clock nets, 0 of 1,953 port flip-flops moved
Memory link against release 1.2 EQUIVALENT (exit 0) with ``scan_en`` at 0, and NOT-EQUIVALENT
                                (exit 1) on the copy whose slot 5 loads on ``rx_write`` 6
Views, A and B                  0 faults: ports, arcs, names, LEF outline, pins and
(``check_views.py``)            obstructions against the routed DEF, and frame equal to
                                release 1.2's LEF and pin file
Views check on a moved pin      1 fault on each revision: ``mem_rd_credit`` 10 um north in a
                                copy of release 1.2's LEF
=============================== ============================================================

The clock figures are those of the project's clock script on extracted
wires at the slow corner, over every register and SRAM clock pin, against
the limits of 3.0 ns and 0.6 ns.

5 The kit's extra DRC rules
===========================

A release of this size leaves the kit's extra DRC rules out, so ``make
drc-extra`` ran the ``drc`` check alone on both GDS files of run 40, with
the extra rules, two cores each, side by side and beside the record runs,
CI and the release runs (``build/signoff/drc_extra``). The GDS equalled the
database in both, and the main deck's front-end, back-end and well rules
(590 rule categories) wrote no marker. The extra rules, which run on one
core, had not finished after 180 minutes, the sign-off command's time-out
at patience 3, and the check failed on both revisions::

    ERROR drc          2 of 3 items passed, 11404 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
    ERROR drc          2 of 3 items passed, 11408 s

The extra rules took about 150 minutes on release 1.1's GDS (run record
r11). Each 2.0 process had used about 162 minutes of processor time when it
was stopped, and in its last half hour the machine was swapping. A second
attempt needs about four hours with the machine to itself and a patience
of at least 4, which did not fit before this release was handed in, so the
extra rules of release 2.0 stay open. The release run's ``drc`` check, with
the main deck, is in section 1.

6 Flow against sign-off
=======================

``make correlation`` timed each routed database of run 40 as the flow's
last stage does and compared the 20 worst setup endpoints at the slow
corner and the 20 worst hold endpoints at the fast corner with the sign-off
runs of run 40 (``build/signoff/scu_125`` and ``scu_125_revb``). The gaps,
flow less sign-off, are listed below.

========== ============================= ================ ===============
Revision   Endpoints                     Most optimistic  Most pessimistic
========== ============================= ================ ===============
A          20 worst setup, slow corner   +0.008 ns        -0.043 ns
A          20 worst port paths, setup    +0.024 ns        +0.010 ns
A          20 worst hold, fast corner    +0.001 ns        -0.006 ns
B          20 worst setup, slow corner   +0.014 ns        -0.006 ns
B          20 worst port paths, setup    +0.014 ns        +0.007 ns
B          20 worst hold, fast corner    +0.001 ns        -0.007 ns
========== ============================= ================ ===============

Revision B passes the bound of 0.03 ns. Revision A fails it on four setup
endpoints in bridge 1, which the flow reads 0.029 to 0.043 ns below
sign-off::

    u_bridge1.gq_buf_line[0]$_DFF_PP0_/D    0.210     0.167   -0.043
    u_bridge1.gq_addr[13]$_DFF_PP0_/D       0.185     0.150   -0.035
    u_bridge1.gq_op[0]$_DFF_PP0_/D          0.200     0.167   -0.033
    u_bridge1.gq_addr[20]$_DFF_PP0_/D       0.216     0.183   -0.033
    slack_correlation: FAIL setup: 4 of 20 gaps over 0.030 ns, worst -0.043 ns

Those gaps lie on the safe side: the flow repairs such a path further than
sign-off needs. Their cause in the two timers was not traced. The memory
link outputs of revision B, whose budgets count from a reference pin, are
not among the 20 worst endpoints of either timer. The worst of them,
``mem_req_tag[1]``, reads +0.317 ns in the flow and +0.512 ns in sign-off,
so the flow still reads them about 0.19 ns below sign-off, as the
specification explains (section 16.6). The largest optimistic gap is 0.024
ns, on revision A's port paths, so each repair margin still covers its gap
plus 0.05 ns, and the margins are those of release 1.2 (specification,
section 16.6).

7 Run times
===========

The steps of run 42 took the wall times below, from the step stamps of its
make log, at four threads for the layout and view steps and six cores for
each sign-off run. The kit's extra DRC rules shared the machine for the
first 54 minutes, and the swap file was in use while both ran.

================================================ ============
Step                                             Run 42
================================================ ============
Synthesis to revision A's GDS and clock check    8 min 59 s
Revision A checks, revision B ECO and checks     3 min 52 s
Memory link equivalence, views and their checks  4 min 21 s
Sign-off runs of both revisions, side by side    96 min 45 s
Whole run                                        113 min 57 s
================================================ ============

Run 40's rebuild of both layouts and their views took 12 min 34 s, its
record runs 22 min (the RTL checks), 37 min (revision B) and 39 min
(revision A), and ``make correlation`` 23 s a revision.
