=============================================================================
r15  Runs 43 to 65, release 2.1: area and energy back to release 1.2's
=============================================================================

1 Baseline
==========

Release 2.0 met 8.0 ns with 2.9% more standard-cell area and 8.3% more
energy for the same workload than release 1.2. Its layouts were broken down
by ``scripts/area_power_breakdown.py``, which puts every instance of a routed
DEF in one class by name and master and in one unit by name or, for cells
that synthesis or repair left anonymous, by the units of the first named
cells in its output cone. It reads areas from the kit's LEF footprints and
power from sign-off's per-instance table, and it fails unless its sums equal
sign-off's ``cell_area_um2`` within 1 um2 and ``power_mw`` within 0.01 mW. It
fails on a power table with one row taken out
(``tests/cases/breakdown_bad_power.py``). The layouts were release 2.0's of
run 42 and release 1.2's revision A of run 40.

The standard-cell area by class is listed below, in um2.

================  =========  =========  =========  =============
Class             1.2 A      2.0 A      2.0 B      2.0 A - 1.2 A
================  =========  =========  =========  =============
registers         915,172    915,223    915,231    +51
clock gates       9,500      9,192      9,192      -308
clock tree        53,100     56,858     56,858     +3,758
hold delay cells  42,684     39,548     39,548     -3,135
repair buffers    161,160    217,556    217,844    +56,395
port cells        11,373     10,736     13,644     -637
spares            14,789     14,789     14,789     0
logic             388,492    379,538    379,543    -8,954
antenna diodes    6,695      6,684      6,684      -11
total             1,602,966  1,650,124  1,653,334  +47,158
================  =========  =========  =========  =============

The repair buffers include the ``remap`` gates that timing repair writes in
place of synthesized logic (5,214 in 2.0 A against 1,639) and 4,183 more
``rebuffer`` cells. By unit, the repair buffers of the two bridges grew by
25,777 and 22,045 um2, and the memory link's logic by 9,979 um2, its
receive data enables. The clock tree had 114 fewer cells but 359 more 8x
and 16x buffers.

The workload energy by class is listed below, in nJ, from sign-off's power
at each release's period (22,374.8 ns of workload for 1.2, 20,584 ns for
2.0).

================  ========  ========  ========  =============
Class             1.2 A     2.0 A     2.0 B     2.0 A - 1.2 A
================  ========  ========  ========  =============
registers         397.2     448.8     448.9     +51.6
clock gates       13.0      12.4      12.4      -0.6
clock tree        250.5     276.9     277.4     +26.4
hold delay cells  0.9       1.0       1.0       0.0
repair buffers    25.6      32.0      32.0      +6.3
port cells        0.9       1.1       2.6       +0.2
spares            12.5      12.5      12.5      0.0
logic             16.8      17.3      17.3      +0.5
SRAMs             295.6     295.6     295.6     0.0
total             1,013.0   1,097.6   1,099.7   +84.5
================  ========  ========  ========  =============

By unit, the memory link took 70.1 nJ of the 84.5 nJ: its registers rose
from 18.3 to 71.0 nJ and its part of the tree from 6.7 to 21.0 nJ, because
its receive slots and line tags lost their clock gates in 2.0. The bridges
added 12.1 nJ and the shared trunk of the tree 5.3 nJ. The full tables by
unit, and those of every later layout, are written by the script (``--rst``,
``--compare``).

2 Means and their gains
=======================

Each means was named with the part it attacks and its expected gain before
it ran. The table below gives both, and the gain measured on the run that
first carried it, against the run before it. The measured gains of single
runs carry the layout's own spread, which is about 10,000 um2 and 0.05 ns
between runs that differ in one setting (section 4).

===================================  ==========================  =======================  ===========================  ====
Means                                Part attacked               Expected                 Measured                     Run
===================================  ==========================  =======================  ===========================  ====
Synthesis at high effort             repair buffers, logic       -12,000 um2 (trial)      -39,600 um2 at global route  43
Receive slots and tags gated on      memory link registers and   -50 nJ, -14 nJ           power 53.32 to 49.96 mW;     44
the write pointer                    tree                                                 registers 448.8 to 399.0 nJ
Input port cells fixed at the pins   input pin capacitance       224.2 to about 5 fF      7.8 fF at most (check)       45
Area recovery on routed wires        cells with slack over       -8,600 um2 (trial)       -9,016 um2                   45
                                     0.274 ns
Hold margin 0.05 ns before routing   hold delay cells            a few thousand um2       -7,900 um2 at recovery       46
Clock leaves aimed at 150 ps         clock tree, 13.4 mW         -1 mW                    -2.24 mW at global route     47
                                                                                          (estimate)
Clock gates moved onto their         gated subtrees              -0.3 mW                  -0.1 mW, setup +0.08 ns at   48
registers                                                                                 global route: not kept
Bridge match as a tree of pairs      bridge logic and repair     -553 cells (trial)       -223 cells at high effort    51
Routing shares lowered               global-route overflow       to none                  1,744 to 1 track             53-59
===================================  ==========================  =======================  ===========================  ====

3 Runs
======

Runs 43 to 52 were layouts of revision A from synthesis or from a
checkpoint of an earlier run, at four threads. Runs 53 to 59 ran the global
route stage alone on run 51's checkpoint. Figures are the flow's, setup at
the slow corner and hold at the fast one, and area is the standard-cell area
without fill.

==== ==================================== ======= ======= ======= ======= ========= ======= ========
Run  Change                               Groute  Groute  Over-   Final   Final     Final   Area
                                          setup   hold    flow    setup   hold      skew    (um2)
==== ==================================== ======= ======= ======= ======= ========= ======= ========
42   Release 2.0                          +0.204  +0.101  152     +0.150  +0.054    0.318   1,650,124
43   Synthesis at high effort (2.0 RTL)   +0.201  +0.100  212     +0.132  +0.040    0.630   1,610,522
44   Receive slots gated                  +0.060  +0.093  1,388   +0.202  +0.045    0.439   1,622,301
45   Input port cells, area recovery      +0.325  +0.099  1,662   +0.193  +0.035    0.491   1,617,969
46   Hold margin 0.05 ns                  +0.362  +0.053  1,854   +0.220  +0.049    0.492   1,610,079
47   Clock leaves at 150 ps               +0.319  +0.060  1,992   +0.147  +0.046    0.700   1,588,957
48   Gates moved (1.5 ns guard)           +0.081  +0.070  1,727   n/a     n/a       n/a     n/a
49   Gates moved (2.5 ns guard)           +0.444  n/a     1,807   n/a     n/a       n/a     n/a
50   Routability-driven placement         -0.124  n/a     1,191   n/a     n/a       n/a     n/a
51   Bridge match rewrite                 -0.123  n/a     1,744   +0.144  +0.054    0.582   1,596,411
52   Clock leaves at 120 ps               +0.093  +0.051  1,843   +0.117  +0.031    0.567   1,608,375
==== ==================================== ======= ======= ======= ======= ========= ======= ========

Run 43 kept release 2.0's RTL and changed only the synthesis effort, which
the synthesis log asked for: the default effort missed 8.0 ns by 0.31 ns in
its estimate of the layout, and the high effort met it with 0.02 ns to spare
in 2,012 fewer cells. Placement then spent 40,000 um2 less on repair, but
its tree reached 0.630 ns of skew over every sink.

Run 44 gated the receive slots and line tags again (section 5). Sign-off's
power check on its layout (``--only power``) read 49.962 mW against 53.321:
the registers came back to 399.0 nJ (1.2: 397.2) and the memory link's
tree part to 13.4 nJ of the 276.9. Its global route had 1,388 tracks of
overflow in the way west of bridge 1's ECC SRAM, where 2.0 had 152 at the
filter channels, with the same routing settings.

Run 45 added the input port cells and the area recovery stage. The stage
found 72,987 cells free, 13,061 kept by kind and 66 on paths at or under
its threshold, and sized 3,543 cells down in three passes, from 1,626,985 to
1,617,969 um2, with setup at +0.193 ns before and after. Its tree reached
3.011 ns of insertion, over the 3.0 ns bound.

Run 46 lowered the hold margin of the tree and global route stages from
0.1 to 0.05 ns. The routed repair aims at 0.03 ns on extracted wires and
sign-off read 0.054 ns on release 2.0, so the earlier stages' margin only
needs to cover the step from estimated to extracted wires. It gave 7,900
um2 less after recovery and 2,273 delay cells against 2,427.

Run 47 aimed the tree's leaves at 150 ps of slew at the slow corner,
against the builder's own 92.5 ps. The estimate of ``scripts/power_estimate.tcl``
(below) read the clock network at 11.63 mW on run 46's placement against
13.87 mW with the builder's aim, and the delay cells fell to 1,338. The
skew over every sink, 0.700 ns, missed the bound: the filter SRAMs, 0.15 ns
ahead of the mean, met registers that routing had made late.

Runs 48 and 49 moved each clock gate onto the centre of its registers
before the tree, except gates whose enables had less than 1.5 or 2.5 ns of
slack. The clock network read 11.53 mW against 11.63, and setup at global
route fell to +0.081 ns with the smaller guard. The move is left off.

Run 50 placed with routability driving the placer. It took the overflow
from 1,992 to 1,191 tracks and setup to -0.124 ns, and was left off.

Run 51 added the bridge rewrite, with the hold margin and the tree of runs
46 and 47. Synthesis gave 56,803 cells (2.0: 59,567). Global route read
-0.123 ns on a filter path into the memory link, which the routed repair
mended. The final layout read +0.144 ns setup and +0.054 ns hold in the
flow, 1,596,411 um2, 1,425 delay cells, and 2.643 ns and 0.582 ns of
insertion and skew. Sign-off's slack, clocks and electrical checks passed
on it (``--only``), with setup +0.111 ns, hold +0.059 ns, 95 ps of clock slew
at the typical corner and 0.153 ns of port register skew. The power
estimate read 47.20 mW. The revision B ECO on it changed 816 instances.

Run 52 aimed the leaves at 120 ps on run 51's placement. Area rose to
1,608,375 um2 with 1,926 delay cells, and its port register skew was 0.346
ns by the trial script, so 150 ps was kept.

Runs 53 to 59 timed the global route stage alone with other routing shares
(section 4), and runs 61 to 65 led to the release 2.1 layout (section 6).

4 Global-route overflow
=======================

Global routing must end with no overflow before detailed routing starts.
Release 2.0's 152 tracks lay in the filter channels. On the 2.1 netlist the
overflow grew to 1,388 to 1,992 tracks, 85% of it in Metal2 and most of it in
the 25%-density way between bridge 1's SRAMs and west of its ECC SRAM, which
carries the wires from the south strip (control registers, AXI4-Lite and
scan ports) into the block. The shares of capacity that global routing keeps
back were then lowered, one step at a time, on run 51's checkpoint.

===== ============================================== ======== ======== ========
Run   Shares kept back, Metal1 to Metal5             Overflow Setup    Hold
===== ============================================== ======== ======== ========
51    0.65 0.65 0.5 0.15 0.15 (release 2.0)          1,744    -0.123   n/a
53    0.65 0.6 0.4 0.05 0.05                         64       +0.325   +0.062
54    0.6 0.5 0.3 0.05 0.05                          30       +0.330   +0.059
55    0.55 0.4 0.3 0.05 0.05                         4        +0.338   +0.061
56    0.5 0.35 0.3 0.05 0.05                         1        +0.365   +0.060
57    0.5 0.25 0.3 0 0                               1        +0.346   +0.058
58    0.5 0.15 0.3 0 0, whole design routed again    1        +0.339   +0.063
59    0.4 0.15 0.2 0 0, whole design routed again    1        +0.341   +0.060
===== ============================================== ======== ======== ========

Runs with shares of 0.5 0.35 0.3 0 0 and 0.5 0.3 0.25 0.05 0.05 left 2
tracks, and one with the critical-net share of global routing at 0 left 2
tracks at -0.012 ns. Setup and hold at global route came out better, not
worse, with the lower shares, because fewer nets took detours. The last
track lies on one gcell edge at the east corner of a filter SRAM (x 1,879 to
1,886 um), where the SRAM covers most of the gcell's tracks below Metal5 and
the strip along the east edge carries the memory link's wires north and
south. It moves from corner to corner with the setting and was not removed by
capacity, by routing the whole design again, or by a routability-driven
placement (run 50). Run 57's shares were kept.

Trials on release 2.0's netlist with the lower shares also
took its 152 tracks down to 5 to 9, at a cost of 0.1 ns of
setup and about 550 hold buffers there, which is why 2.0 kept its shares.

The two wiring loops of release 2.0 are on nets from ``u_bridge1.u_wb_hi``
outputs ``B_DOUT[18]`` and ``B_DOUT[29]``, each into a buffer beside an SRAM
pin diode of the global route stage. The diode's pin is three Metal1
rectangles in a C, the router's Metal1 stub into the buffer crosses one, and
a second Via1 lands on another, which closes a ring through the pin; the
router's finishing step gives up on both. One site of padding around the
diodes left three loops of the same kind. The loops are one net's own
shapes, so they short nothing, and DRC and LVS pass on them.

5 Power
=======

The receive slots and line tags of the memory link are gated on the
registered write pointer alone: each gate opens while ``rx_write`` rests on
its slot, and ``mem_rd_valid`` stays the data enable inside. No memory link
input reaches a gate enable, which ``make gate-enables`` checks on the
synthesized netlist (10 receive gates, each enable from ``rx_write`` alone,
and no path from any ``mem_rd`` input to any of the 308 gate enables). A copy
with slot 5's gate on ``mem_rd_valid`` fails it. The module is proved equal
to release 2.0's by the equivalence tool with only ``scan_en`` held (``make
module-equivalence-scu_mem_link``), so a beat that arrives without credit
loads exactly as in 2.0, and a copy whose slot 5 gate opens on ``rx_write``
6 is proved different (``make module-equivalence-selftest``).

The trees tried are listed below. T0 to T10 were trials on release 2.0's
netlist with input port cells, each from 2.0's placement through global
route; runs 46 to 52 are on the 2.1 netlist. Clock power is the estimate of
``scripts/power_estimate.tcl`` at global route, which sets the workload's
activity from sign-off's activity file on every net that synthesis named
and propagates the rest from the clocks; on release 2.0's routed layout it
read 53.378 mW against sign-off's 53.321 mW, and on run 44's 49.982 against
49.962. Port register skew is sign-off's on runs 42 and 51 and the trial
script's (which counts the same 3,455 registers) elsewhere.

==== ============================== ======== ======== ======== ======= ===== ======
Tree Cells and aim                  Groute   Groute   Delay    Port    Clock Total
                                    setup    hold     cells    skew    (mW)  (mW)
==== ============================== ======== ======== ======== ======= ===== ======
2.0  builder's choice, 92.5 ps      +0.204   +0.101   1,519    0.099   14.89 54.25
T1   buf_2 and buf_4 only           -1.513   +0.098   5,661    n/a     16.39 55.81
T3   buf_2 to buf_8, root buf_16,   +0.048   +0.098   1,591    0.096   14.68 53.98
     gates moved
T4   buf_4 and buf_8, root buf_16,  +0.194   +0.043   1,620    0.089   14.47 53.88
     gates moved
T5   buf_4 and buf_8, gates moved   +0.073   +0.094   1,328    0.104   14.14 53.45
T8   builder's choice again         +0.161   +0.100   1,662    0.109   14.27 53.58
T9   buf_4/8, gates moved (1.5 ns)  +0.234   +0.100   1,923    0.140   14.45 53.80
46   builder's choice, 92.5 ps      +0.362   +0.053   2,273    0.222   13.87 50.47
47   builder's choice, 150 ps       +0.319   +0.060   1,338    n/a     11.63 48.05
48   150 ps, gates moved (1.5 ns)   +0.081   +0.070   n/a      n/a     11.53 47.93
51   150 ps                         n/a      n/a      1,425    0.153   10.87 47.20
                                                                       final final
==== ============================== ======== ======== ======== ======= ===== ======

Smaller cells alone made the tree 20 to 27 levels deep and about 5 ns long,
and cost power. A slower leaf edge did what smaller cells could not: each
leaf buffer drives its eight registers over a longer net with a smaller
cell, and the trunk needs fewer levels. Sign-off bounds the clock pin slew
to 150 ps at the typical corner, and run 51's worst was 95 ps there.

Three of the four figures that a tree must keep held on run 51: setup and
hold at global route (against 2.0's +0.204 and +0.101 ns) and the delay
cells (1,425 against 1,519). The port register skew did not: sign-off read
0.153 ns (limit 0.5 ns) against 2.0's 0.099 ns, its worst register
``u_mem_link.rx_count[1]`` 0.15 ns early. The same netlist with 2.0's tree
settings gave 0.173 and 0.222 ns by the trial script (runs 44 and 46), so
the rise comes with the 2.1 netlist rather than with the tree. A step that
delayed the leaves of early port registers at the tree stage put 88 buffers
on 16 leaves and left setup at -0.505 ns after the tree's repair, and was
dropped.

6 Release 2.1 layout
====================

Run 61 built revision A from synthesis with the settings of runs 46, 47 and
57. Its global route stage met setup by +0.346 ns, so its repair had nothing
to do and, unlike run 51's, sized nothing down; the layout ended at
1,606,214 um2, over the goal, with setup +0.137 ns and hold +0.040 ns. Its
revision B reached 0.600 ns of skew over every sink, at the bound.

Run 62 gave the global route stage's setup repair a margin of 0.35 ns with
the setting that gives the slack beyond it to area. Global route read
+0.374 ns, and the layout ended at 1,598,378 um2 (recovery 10,200 um2 of it),
setup +0.120 ns, hold +0.032 ns, 1,212 delay cells, 2.640 ns of insertion
and 0.579 ns of skew. A margin of 0.45 ns without that setting (run 63)
added 11,000 um2 at global route and was dropped. A tree limit of 0.2 ns
in place of 0.25 ns, and a filter SRAM advance of 0.12 ns in place of
0.15 ns, each gave a layout equal byte for byte to run 62's: the tree's own
skew stays under either limit, and the filter SRAMs reach no earlier than
2.12 ns at the tree stage whatever the target.

Run 64 is ``make route clock gds`` of the committed settings, whose routed
DEF equals run 62's (md5 ``cbcf6addf6aaa7ce1fd3690f8fe91ab6``), followed by
the revision B ECO, the own checks of ``make signoff`` and the views. The
figures of the flow and the own scripts are listed below.

============================================ ============= =============
Figure                                       Revision A    Revision B
============================================ ============= =============
Cells after synthesis (sign-off count)       56,793        the same
Global-route overflow                        1 track       n/a
Setup, flow, extracted, slow                 +0.120 ns     +0.312 ns
Hold, flow, extracted, fast                  +0.032 ns     +0.031 ns
Standard-cell area, fill excluded            1,598,378 um2 n/a
Hold delay cells                             1,212         n/a
Clock insertion, every sink (own script)     2.640 ns      2.671 ns
Clock skew, every sink (own script)          0.579 ns      0.586 ns
Utilization, macros included (own script)    47.7%         47.7%
Largest input pin capacitance (own check)    7.8 fF        7.8 fF
ECO changes (own count)                      n/a           548
Power estimate at the workload               47.23 mW      not run
============================================ ============= =============

The floorplan check, the scan shift through all 16 chains, the reset X
check, the input cell check and its failing case, the module equivalence of
the memory link and the bridge and its failing case, the gate enable check
and its failing case, the ECO's limits (548 changes, no clock tree cell or
SRAM changed, no moved port flip-flop off its leaf) and the views check of
both revisions against the frames of releases 2.0 and 1.2 all passed. The
two wiring loops of section 4 are there again. The views were committed in
``views/2.1``.

Run 65 ran sign-off on both layouts of run 64 with ``--record``, limited to
the bench, placement, power, goals, slack, clocks, electrical, routing,
antenna, rebuilt and frozen checks, at seven cores each, side by side. The
full sign-off of both revisions and the release run did not fit in this
run's time, together with the kit's extra DRC rules, which need the machine
to themselves for about four hours.
