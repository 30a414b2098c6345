=============================================================================
r13  Runs 33 to 39, the 125 MHz speed grade to a routed layout
=============================================================================

1 Runs
======

Release 2.0 closes the block at 8.0 ns. The first run placed the release 1.2
RTL, with the framing check now written into it, at the new period and
read the worst paths by class. Five more runs found the paths that bind and
the fixes that the flow and the revision B ECO needed, and a sixth rebuilt
the clock tree after sign-off's electrical check. Every run used four
threads, and every figure below is the flow's own on the slow corner unless
a line names sign-off.

Run 33 synthesized the release 1.2 RTL at 8.0 ns (58,260 cells, 14,401
registers) and stopped in placement. The AXI4-Lite registers sit beside an
SRAM, where no free room lies within 100 um of their centre, so the spare
cluster beside them was moved by 125 to 143 um in each of six trial
placements and the stage gave up::

    spares: placement 6 moves axi by 125 um
    Error: place.tcl, 12 spares: clusters still moving after 6 placements

A named cluster now stays where it is when the nearest free place is not at
least 25 um closer, and one still out of reach after the sixth placement is
moved onto the kept one.

Run 34 added the memory link's receive enables (section 3) and placed at
-0.12 ns after repair, -0.141 ns after the clock tree and -0.527 ns at
global route, with 803 tracks of overflow. The worst class was the filter
read::

    filter_read  -0.581  u_directory.u_bank1_way23.u_macro/A_DOUT[46] -> u_directory.cap_bank1_way23[46]$_DFF_P_/D

The capture flip-flop sat across the channel from its pin, behind a
rebuffer on 0.33 pF, and took 0.55 ns of setup on a 0.98 ns slew. The SRAM's
clock arrived at 2.62 ns, against 2.29 ns at the capture flip-flop. The
directory word, the class that the plan named, was at +0.201 ns and the
bridge match at +0.023 ns.

Run 35 placed the release 1.2 RTL without the receive enables, in a copy of
the project at commit ``294e99c``, and went on through routing and revision
B's pin move. It placed at +0.08 ns and met +0.051 ns at global route with
341 tracks of overflow, and the routed layout read +0.110 ns setup and
+0.037 ns hold at the fast corner. Its filter read was +0.090 ns after the
tree, so the same flow gave the filter read anywhere from -0.58 to +0.09 ns
by where the placer put the capture flip-flops. On revision B, after the
memory link pins moved north, the path into a receive slot's clock gate read
-0.41 ns on placement estimates::

    Startpoint: mem_rd_valid (input port clocked by clk_core)
    Endpoint: u_mem_link.g_rx[4].u_cg_slot.u_cell (rising clock gating-check end-point clocked by clk_core)
       1.53    9.53   clock network delay (propagated)
      -0.41   slack (VIOLATED)

The gate's clock arrives 0.87 ns before the mean of the registers, and the
ECO may neither move nor resize the gate, which is the fault that the plan's
review foresaw (design review, case 44).

Run 36 fixed the filter capture flip-flops beside their pins before global
placement, advanced the filter SRAM clocks by 0.15 ns and repaired setup a
second time on the legal placement. It met +0.044 ns after the tree, +0.250
ns setup and +0.097 ns hold at global route with 108 tracks of overflow,
and +0.118 ns setup and +0.038 ns hold when routed. Sign-off's slack check
on that layout passed at +0.099 ns setup and +0.035 ns hold. The revision B
ECO, unchanged from release 1.2, ended at -0.231 ns in the flow, and
sign-off's slack check failed it on the memory link::

    fail setup/func/slow_1p08V_125C: -0.05036 ns (at least 0), mem_rd_data[43] to u_mem_link.g_rx[4].data_q[43]$_DFFE_PP_/D
    fail output_setup/func/slow_1p08V_125C: -0.11996 ns (at least 0), u_mem_link.mem_wd_data[3]$_DFF_P_/Q to mem_wd_data[3]

Both paths ran through ``sg13g2_buf_1`` port buffers left by the old pin
places, driving 0.14 to 0.23 pF at up to 1.5 ns of slew. The ECO's repair
had read them as met.

Run 37 moved each memory link pin's buffer or inverter north with its pin
and made it an 8x cell, with any antenna diode on the pin's net, before the
ECO's routing. Revision B's pin stage then read +0.058 ns and its repair
+0.275 ns, with 390 instances changed, and sign-off's slack check passed at
+0.247 ns setup and +0.029 ns hold. The views check of that run found every
pin moved from release 1.2, by 4.8 to 14 um: with the receive enables the
cell area had grown, and the core sized from it came out 9.6 um wider and
13.9 um taller, above the die-area goal. The outline is now kept at release
1.x's core of 2,007.84 x 2,812.32 um.

Run 38 went through every own check and into sign-off. Its placement found the memory
request cluster 236 um from its registers at first, because the search took
the first row with room, nearest in y. The search now takes the nearest
place of all rows within reach, and the six clusters ended 40 to 72 um from
their registers. The floorplan check then failed the two spare flip-flops
beside the memory link, because their scan chain holds mostly receive
registers with no reset, whose tied reset the check had counted as the
chain's reset root. The check now leaves registers without a reset out of
that count, and still fails a spare with a tied reset. Sign-off passed every
check that it reached on run 38's layouts but one, and was stopped once that
one had failed::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_3_clk_core/X 9 (at most 8)

A filter SRAM's clock buffer had been hung on a tree net that already drove
eight sinks, the kit's fanout limit. It is now hung only on a net with room,
the next one up where the first is full.

Run 39 rebuilt the layout from the clock tree on with that change, from run
38's detailed placement, which a clean clone rebuilds byte for byte. It met
+0.024 ns after the tree, +0.204 ns setup and +0.101 ns hold at global
route with 152 tracks of overflow, and +0.150 ns setup and +0.054 ns hold
when routed. Sign-off's slack, electrical and clock checks passed on both
revisions, and its figures of run 39's layouts were then recorded
(``runs/r14``). The revision B ECO moved all 190 port cells with their pins
and upsized them, changed 292 instances in all, and ended at +0.268 ns
setup and +0.054 ns hold in the flow.

2 Figures
=========

The runs' figures are listed below. Setup is the worst of ``clk_core`` at
the slow corner and hold the worst at the fast corner, after the last repair
of the stage.

==== ============================ ========= ========= ========= ========= =========
Run  Change                       Placed    Tree      Global    Routed    Routed
                                  setup     setup     route     setup     hold
==== ============================ ========= ========= ========= ========= =========
33   1.2 RTL at 8.0 ns            stopped   n/a       n/a       n/a       n/a
34   Receive enables              -0.12     -0.141    -0.527    n/a       n/a
35   1.2 RTL, no receive enables  +0.08     n/a       +0.051    +0.110    +0.037
36   Capture places, clock        n/a       +0.044    +0.250    +0.118    +0.038
     advance, second repair
37   Revision B port cells        as 36     as 36     as 36     as 36     as 36
38   Outline kept, nearest        n/a       +0.024    +0.097    +0.182    +0.036
     cluster place
39   SRAM clock buffer under the  as 38     +0.024    +0.204    +0.150    +0.054
     fanout limit
==== ============================ ========= ========= ========= ========= =========

Worst setup slack by class at global route (``make classes``) is given
below for run 34 and run 38. A class whose worst path is more than 1 ns from
failing is shown as over 1.0.

================= ========= ========= ===================================================
Class             Run 34    Run 38    Worst path of run 38
================= ========= ========= ===================================================
Filter read       -0.581    +0.574    ``u_bank0_way01.u_macro/A_DOUT[0]`` to its capture
Directory word    +0.201    +0.373    ``prev_set[7]`` to ``port_din23[32]``
Directory, other  +0.064    +0.305    ``s2_addr[3]`` to ``dec_bcmd_held``
Bridge match      +0.023    +0.165    ``u_local1.g_order[3].head[1]`` to ``u_bridge1.gq_buf_hit``
Bridge, other     +0.017    +0.169    ``u_local0.credit[1][2]`` to ``u_bridge0.u_offer_gate``
Clock-gate enable +0.075    +0.085    ``s2_addr[3]`` to ``u_mem_link.g_queue[0].u_cg_slot``
Memory link       +0.085    +0.174    ``s2_addr[3]`` to ``u_mem_link.write_ahead[1]``
Memory inputs     +0.967    over 1.0
In-flight table   over 1.0  +0.871    ``u_mem_link.rx_read[1]`` to ``u_inflight.ift_freed``
================= ========= ========= ===================================================

Run 39's routed layout holds 91,433 instances besides 229,163 fill cells,
at 48.6% utilization by the floorplan check, with two wiring loops and no
routing or antenna violation. Its clock reaches every one of 14,531 sinks
(16 of them SRAM clock pins) in 2.099 to 2.417 ns, a skew of 0.318 ns by the
project's clock script (revision B 2.093 to 2.412 ns, 0.319 ns). The
revision B ECO changed 292 instances (271 resized, 212 moved, 191 of them
both), against the limit of 2,000, with no clock-tree cell touched and no
port flip-flop moved.

3 RTL changes
=============

Only one change was made to the RTL for speed. The memory link's receive
slots and line tags load through data enables rather than clock gates
(commit ``a969847``), asked for by revision B's path of run 35 at -0.41 ns.
Revision A's path from ``mem_rd_valid`` was at +0.844 ns after the tree in
run 35 and is over 1 ns from failing at global route in run 38. The module
is proved equal to its release 1.2 version by the equivalence tool (``make
module-equivalence-scu_mem_link``), and a copy with one slot's enable wrong
is proved different (``make module-equivalence-selftest``).

The plan's other two causes did not bind. The directory's write word (R27)
was at +0.201 ns at global route in run 34 and +0.373 ns in run 38, and the
bridge's buffer match (R28) at +0.023 and +0.165 ns. A logic-only rewrite of
the bridge match was tried in synthesis (the worst bridge path from 32 to 23
levels, 967 fewer cells, every bench run passing) and left out of the RTL,
because no placed path asked for it.

4 Not run
=========

Runs 33 to 37 were judged on the flow's timing, with sign-off's slack check
alone on runs 36 and 37. None of their layouts was signed off in full, and
run 36's and 37's sign-off slack figures come from a layout whose outline
was later corrected. Run 38's sign-off was stopped after its electrical
check failed, before its bench, mutant, gate-level, DRC, LVS, power and
drop checks had ended.
