=============================================================================
r04 Routed block
=============================================================================

1 Runs
======

Run 14 was the first detailed route, with the floorplan of r03 and a
placement density of 0.42, on a netlist of 57,768 cells. Run 15 added a
hold repair on extracted wires and moved the fill behind it, on a netlist
of 57,571 cells. Both ran from synthesis to the routed checkpoint in one
``make route``, in about five minutes of wall time at four threads, of
which detailed routing took 50 to 70 s.

2 Findings
==========

Detailed routing closed with no violation of the technology rules in both
runs, and the antenna check found nothing. In run 14 the hold repair on
estimated wires (margin 0.1 ns) was not quite enough once the wires were
extracted: the worst hold slack at the fast corner was -0.005 ns, on
``u_csr.rvalid_q`` behind the AXI reset synchronizer. The router also left
four rings of wire, which its check counts as wiring faults but which are
neither opens nor shorts.

3 Fix
=====

After detailed routing the flow now repairs timing on extracted wires with
a hold margin of 0.03 ns and routes the touched nets again, and only then
places the fill and runs a last detailed route. In run 15 that repair had
nothing to do at hold (0.065 ns at the fast corner) and made no setup
change, because the only setup miss is the reset bound below, which no
repair can reach.

4 Result
========

The table gives the figures of both runs. Setup is at the slow corner,
hold at the fast corner, both on extracted wires and per clock.

=================================== =========== ===========
Figure                              Run 14      Run 15
=================================== =========== ===========
Cells of the netlist                57,768      57,571
Overflow at global route            21          457
Router violations                   0           0
Antenna violations                  0           0
Rings left by the router            4           27
clk_core setup slack                +0.49 ns    +0.43 ns
clk_axi setup slack                 +5.70 ns    +6.09 ns
clk_core hold slack                 -0.01 ns    +0.07 ns
clk_axi hold slack                  +0.10 ns    +0.07 ns
Reset bound (``rst_axi_n``)         -1.87 ns    -1.75 ns
Cell area, without fill             1,600,167   1,604,538
Utilization, macros included        48%         48%
=================================== =========== ===========

5 Open
======

The bound of 8.00 ns that the functional constraints put on the reset
inputs (``set_max_delay -ignore_clock_latency``) fails by about 1.8 ns
from the clock tree on, at ``u_csr.u_axi_reset_sync.stage1``. The input
delay of ``rst_axi_n`` (6.96 ns) counts from the mean clock arrival once the
tree is built, which adds the tree's 2.4 ns of latency to the launch, while
the bound ignores the latency at capture. Only about 0.4 ns of the path is
wire and cells, so no layout change can meet it. The constraint needs a
decision by the owner of the constraints.

The global route of run 15 kept 457 tracks of overflow, against 21 in run
14, from the change of netlist alone. Detailed routing closed it.
