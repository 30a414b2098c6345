=============================================================================
r19  Runs 78 to 80, revision B capacitance margin
=============================================================================

1 Runs
======

Revision B of release 2.2 failed sign-off's capacitance limit on one net in
run 77 (run record r18, section 5). Runs 78 to 80 find the cause and give the
ECO a capacitance margin. Every run used four threads, and every sign-off run
checked electrical, placement, frozen and slack only.

Run 78 rebuilt both revisions from the RTL of release 2.2 (``make gds
clock``, 5 min 23 s, then ``make eco-gds eco-clock eco-check``, 1 min 14
s). Both routed DEFs equal run 77's byte for byte (md5 revision A
``5e112a4d2c038829d2b80b4010e92ec2``, revision B
``b790c41dc14c51557e428be2de5e942f``). Its sign-off run gave the same
failure as run 77::

    signoff run signoff/scu_r22_revb.toml --only electrical,placement,frozen,slack,goals \
        -D layout=build/revb_base -j 4 --out build/signoff/revb_base
    OPEN  electrical   17 of 19 items passed, 210 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5377/X 305.1 fF (at most 300)

The goals check of that run could not judge power and the bench figures,
which only the power and bench checks measure. Runs 79 and 80 are the two
forms of the margin in sections 3 and 4.

2 Cause
=======

``rebuffer5377`` is a ``sg13g2_buf_1`` that drives the output buffer of a
memory link pin, which the ECO moves north by 942 um. The flow's extraction
reads 253.5 fF of wire on that net and sign-off's 265.1 fF (4.6% more, at
nominal capacitance), so the flow's load at the slow corner is 292.1 fF
against sign-off's 305.1 fF. Over all nets of more than 150 fF of wire the
gap has a median of 0.9% and reaches 6.0% (specification, section 16.6).
After the ECO, the flow read 12 drivers within 5% of a 300 fF limit and 4
within 3%.

The design-wide limit of 285 fF tried in run 77 costs 2,719 um2 because it
binds every driver, whatever its own limit. The library gives 300 fF to the
49 output pins of its smallest cells and 600 fF to 4.8 pF to the rest. The
drivers loaded over 285 fF after run 78's ECO, read by the flow at the slow
corner, are listed below by their own limit.

=============== ======= ==============================================
Own limit       Drivers Note
=============== ======= ==============================================
300 fF          12      The only ones near their limit
600 fF          103     The most loaded uses 62% of its limit
1.2 pF          24
2.4 and 4.8 pF  8       Clock tree cells, which the ECO may not change
=============== ======= ==============================================

The largest load of any driver was 392 fF, so no driver whose limit is 600
fF or more came within a third of it, and the 285 fF limit set 127 such
drivers to be repaired, none of which needed a margin.

3 Margin in the routed repair alone
===================================

Run 79 passed ``-cap_margin 6`` to the limit repair inside the routed repair.
It found 81 capacitance violations where run 78 found 58, and sign-off read
284.1 fF at worst, with 570 ECO changes. The routed repair, however, calls its
limit repair only where some pin is at or over its limit. On run 78's
repaired database, where no pin was over and 12 were within 5%, it reported
``pins at or over limits 0`` and made no limit repair, so the margin would
be lost on a revision A whose moved nets break no limit outright. A
``repair_design -cap_margin 6`` of its own on that database found 19
violations, resized 17 drivers and added 2 buffers.

4 Margin pass before the repair
===============================

Run 80 keeps the ECO's loads 6% under each driver's own limit
(``ECO_CAP_MARGIN``). A pass of ``repair_design -cap_margin`` with
incremental global and detailed routing runs before the routed repair, which
keeps the same margin in its own limit repair. The pass found 79 violations,
resized 77 drivers (``rebuffer5377`` to ``sg13g2_buf_2`` among them) and
added 2 buffers, and the routed repair then found no pin at or over its
limit. The ECO took 1 min 39 s, and a second run gave the same routed DEF
(md5 ``850f4a98d3b6e4bf7cfcff75390dc252``). The flow reads every load at
most 93.4% of its driver's limit. Sign-off gave::

    signoff run signoff/scu_r22_revb.toml --only electrical,placement,frozen,slack \
        -D layout=build/revb_cap -j 4 --out build/signoff/revb_cap
    PASS  placement    3 of 3 items passed, 36 s
    PASS  frozen       4 of 4 items passed, 124 s
    FAIL  electrical   19 of 20 items passed, 231 s
        fail pending/capacitance/*: nothing fails under the pending row scu_r22_revb:electrical:capacitance/*: remove the row
    PASS  slack        39 of 39 items passed, 232 s

Every capacitance item passed, with ``rebuffer95707/X`` the worst at 281.2 fF
against 300 fF, and the pending row was removed. The figures of the three
runs are compared below, with the change counts from sign-off's frozen check
and the ECO's own count.

================================= ============== ============== ============== ===========
Figure                            Run 78         Run 79         Run 80         Limit
================================= ============== ============== ============== ===========
Worst load, slow corner           305.1 fF       284.1 fF       281.2 fF       300 fF
Capacitance margin, worst pin     -5.1 fF        +15.9 fF       +18.8 fF       at least 0
Standard-cell area (um2)          1,605,245      1,605,299      1,605,301      1,606,200
ECO changes, sign-off             548            570            542            2,000
ECO changes, own count            416            438            410            2,000
Setup slack, func, slow           +0.247 ns      +0.247 ns      +0.275 ns      at least 0
Hold slack, fast                  +0.034 ns      +0.034 ns      +0.038 ns      at least 0
Clock insertion, skew (own)       2.608, 0.400   n/a            2.602, 0.397   3.0, 0.6 ns
================================= ============== ============== ============== ===========

Run 80 changed 3 instances added, 289 resized and 250 moved, by sign-off's
count, with no clock tree cell or SRAM changed (own check). The margin costs
56 um2, and leaves 899 um2 of the area goal.

5 Not run
=========

Run 80 was checked by sign-off's electrical, placement, frozen and slack
checks and by the ECO's own change and clock checks only. The other checks,
the power run, the revision B floorplan, input cell and scan shift checks,
``make correlation`` and the decks were not run on it. The committed
revision B views were built from run 75's layout and were not rebuilt, so
the rebuilt check will fail on them until they are. The record of revision
B still lacks its change count, and a release run is still needed.
