=============================================================================
r04 Routed block
=============================================================================

1 Runs
======

Run 14 was the first detailed route, with the floorplan of r03 and a
placement density of 0.42. Run 15 added a hold repair on extracted wires
and moved the fill behind it. Runs 16 to 19 added a buffer on every data
port, the balance of the SRAM clock pins (r02) and wider filter channels
(r03). Each ran from synthesis to the routed checkpoint in one
``make route``, in five to six minutes of wall time at four threads, of
which detailed routing took 50 to 70 s.

2 Findings
==========

Detailed routing closed with no violation of the technology rules in
every run, and the antenna check found nothing. In run 14 the hold repair
on estimated wires (margin 0.1 ns) was not quite enough once the wires
were extracted: the worst hold slack at the fast corner was -0.005 ns, on
``u_csr.rvalid_q`` behind the AXI reset synchronizer. The router leaves
some rings of wire (0 to 49 a run), which its wiring check counts but which
are neither opens nor shorts.

The sign-off checks of run 15 passed placement, macros, grid, antennas
and routing. Two checks failed.

- Slack: the bound of 8.00 ns on the reset inputs
  (``set_max_delay -ignore_clock_latency``) failed by 1.739 ns at
  ``u_csr.u_axi_reset_sync.stage1``, and the shift bound of 24 ns on
  ``rst_core_n`` by 0.881 ns (551 endpoints). Once the tree is built, the
  input delay counts from the mean clock arrival, which adds the tree's
  2.4 ns of latency to the launch, while the bound ignores it at capture.
  Only about 0.4 ns of the functional path is wire and cells, so no layout
  change could meet it.
- Electrical: 651 ports met logic with no buffer between.

3 Fixes
=======

After detailed routing the flow repairs timing on extracted wires with a
hold margin of 0.03 ns and routes the touched nets again, and only then
places the fill and runs a last detailed route. Before the clock tree,
every data port gets a buffer, and the inputs under case analysis
(``scan_en``, ``test_mode``), which the port buffering command leaves out,
get one by name. The reset bounds were widened in the constraints from run
16 on (8.43 ns on ``rst_core_n``, 17.13 ns on ``rst_axi_n``), and the reset
paths then met.

4 Result
========

The table gives the figures of the first route and of the last. Setup is
at the slow corner, hold at the fast corner, both per clock on extracted
wires. Insertion delay and skew are those of the project's clock check
over every sink of both trees.

=================================== =========== ===========
Figure                              Run 14      Run 19
=================================== =========== ===========
Cells of the netlist                57,768      58,078
Overflow at global route            21          458
Router violations                   0           0
Antenna violations                  0           0
Rings left by the router            4           49
clk_core setup slack                +0.49 ns    +0.12 ns
clk_axi setup slack                 +5.70 ns    +6.03 ns
clk_core hold slack                 -0.01 ns    +0.05 ns
clk_axi hold slack                  +0.10 ns    +0.06 ns
Reset bound                         -1.87 ns    met
Insertion delay                     n/a         2.362 ns
Skew over both trees                n/a         0.385 ns
Cell area, without fill (um2)       1,600,167   1,594,381
Utilization, macros included        48%         47%
=================================== =========== ===========

The stage figures of run 19 are listed below, for each corner, with
setup and hold as the worst of any path.

============ ============ ============ ============ ============
Stage        Setup slow   Hold slow    Setup fast   Hold fast
============ ============ ============ ============ ============
Clock tree   +0.234       +0.185       +2.984       +0.096
Global route -0.104       +0.250       +3.127       +0.100
Routed       +0.121       +0.141       +3.242       +0.049
============ ============ ============ ============ ============

The total negative slack is 0 at every stage and corner, but for the one
path of -0.104 ns at global route.

5 Sign-off of run 19
====================

Run 19 passed the sign-off checks of placement, macros, grid, antennas,
routing and electrical limits, and every functional slack check. Its
functional figures from sign-off are listed below, on sign-off's own
extraction. The shift recovery miss that it also showed is the subject of
r05. The clocks check had not ended after twenty minutes and was stopped
in this run as in run 15. It was run alone on run 21, which is the same
layout, and passed (16 of 16 items, 28 minutes): latency 2.213 ns, skew
0.280 ns, port skew 0.099 ns and clock slew 60 ps. The mean arrivals of
clk_core and clk_axi were 2.140 and 2.213 ns at the slow corner and 0.935
and 0.942 ns at the fast one.

============ ============ ============ ============
Corner       Setup        Hold         Recovery
============ ============ ============ ============
Slow         +0.201 ns    +0.254 ns    +1.086 ns
Typical      +2.597 ns    +0.141 ns    +2.524 ns
Fast         +3.327 ns    +0.074 ns    +3.327 ns
============ ============ ============ ============

6 Open
======

The overflow at global route depends on the netlist, from 21 to 1,866
tracks over runs 14 to 19, always with no part of the die over 100% and
always closed by detailed routing. The rings that the router leaves
are counted by its wiring check but not by sign-off.
