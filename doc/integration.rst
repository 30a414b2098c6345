=============================================================================
Stonefly-SCU integration notes
=============================================================================

The snoop control unit ``scu`` is delivered as one flat hard block in IHP
SG13G2, with its ten SRAMs inside, clocked at 125 MHz. It joins eight L1 data
controllers on its west edge to one memory link on its east edge, and takes
its clocks, resets, control port and test pins on its south edge. Its pins
and their behaviour are specified in the Stonefly-SCU interface.

1 Outline
=========

The block is a rectangle whose height is 1.4 times its width, at 47%
utilization with the macros counted at their full area. Its size follows from
the cell area:

    area = (cell area after clock tree and repair + 1.10 mm2 of macros) / 0.47

    W = sqrt(area / 1.4), H = 1.4 W

The first estimate of 1.16 mm2 of cells gives 2.26 / 0.47 = 4.81 mm2, so the
block was first estimated at about 1,850 um wide and 2,600 um high
(Stonefly-SCU specification, section 14.1). At RTL freeze the measured cell
area fixed the die at 2,028.00 um wide and 2,827.44 um high. Each further 0.1 mm2 of cells
adds 0.21 mm2 of outline, about 40 um of width and 57 um of height.

2 Pins
======

The pins are placed by edge as listed below. The north edge has no pins.

======== ======================================== ==================================== ================
Edge     Pins                                     Place                                Layer
======== ======================================== ==================================== ================
West     ``coreC_*``, 225 per core, 1,800 in all  Core 0 at the north end to core 7 at Metal3
                                                  the south end, 282 um in the middle
                                                  of an eighth of the edge (353 um)
                                                  each
East     ``mem_*``, 190                           Middle third, y 1,092.8 to 1,734.6   Metal3
                                                  um (revision A), or north third, y
                                                  2,035.3 to 2,677.1 um (revision B)
South    ``clk_core``, ``clk_axi``,               Middle of the edge                   Metal2, Metal4
         ``rst_core_n``, ``rst_axi_n``
South    ``axi_*``, ``irq_err``, 107              East of the clocks                   Metal2, Metal4
South    ``scan_en``, ``test_mode``,              West of the clocks                   Metal2, Metal4
         ``scan_in[15:0]``, ``scan_out[15:0]``
======== ======================================== ==================================== ================

That is 2,135 signal pins. The pin file gives the position of each.

Each channel's pins stand together, and each bus runs in index order from
bit 0, north first on the west and east edges and west first on the south
edge. Within its eighth, a core's channels follow the interface order from
north to south (``req``, ``snp``, ``rsp``, ``wd``, ``rd``), and within its
third the memory link's do the same (``req``, ``wd``, ``rd``). From west to
east the south edge holds ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``, then the clocks and resets, then the AXI4-Lite channels (``aw``,
``w``, ``b``, ``ar``, ``r``) and ``irq_err``. Within a channel the signals
keep the order of the block's port list in its netlist. Every pin sits on a routing
track: one every three Metal3 tracks (1.26 um) on the west edge, every eight
(3.36 um) on the east edge and every two (0.96 um) on the south edge,
alternating between Metal2 and Metal4, with one pitch more between channels.

Release 1.0 placed the pins of each edge in the order of their names as
strings, so that bit 10 followed bit 1. Every pin of release 1.1 has moved
from its release 1.0 place, on the same edge and layer, so a top level must
take the release 1.1 pin file and abstract. Releases 1.2 and 2.0 keep the
pin places of release 1.1.

3 Routing layers
================

Signals inside the block use Metal1 to Metal5, and its power grid uses Metal5
and TopMetal1. The LEF abstract obstructs Metal1 to Metal5 over the whole
block, apart from the pins, and TopMetal1 carries the block's supply pins.
The block draws nothing on TopMetal2. That layer is left entirely to the top
level, for its supply straps over the block (section 4) and for any signals
that it routes across the block.

4 Power
=======

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
vertical TopMetal1 straps, 6.0 um wide, one of each net every 90 um, 22 of
each net (Stonefly-SCU specification, section 15). The block has no supply
ring. The top level feeds the TopMetal1 straps from its own horizontal
TopMetal2 straps, through vias where a TopMetal2 strap crosses a TopMetal1
strap of the same net.

The block's sign-off power run takes a feed point every 100 um along each
TopMetal1 strap, 28 on each strap and 616 on each net. That stands for
top-level TopMetal2 straps of each net at a pitch of 100 um over the whole
block. A coarser pitch raises the drop inside the block, and the block's
power run must then be repeated with the real feed points.

The block's share of the static drop is at most 3% of the supply on each
rail (36 mV at 1.2 V), from the feed points to the cells. The drop of the
chip's grid, from its supply pads to the feed points, is not part of that
share. The chip must budget it on top of the block's 3%, so its own grid is
held to what remains of the chip's total budget. The block's power at the
activity of its workload run is reported by its sign-off run.

5 Fill and density
==================

Every gap in the block's standard-cell rows holds a filler cell
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), so the rows are continuous. Decap
cells are not used. The GDS is the routed layout with the kit's cell and
SRAM layouts merged in, and it holds no fill shapes on any layer. Metal fill
on Metal1 to Metal5, TopMetal1 and TopMetal2, and any front-end fill, are
left to the chip.

The kit's density rules are not checked on the block alone. The chip adds
its fill on the merged chip GDS, where the fill generator sees the block's
own wires and not only the obstructions of the LEF abstract, and checks
density over the whole chip.

6 Clocks and resets
===================

The clock pins are listed below.

============== ========= ========= ===============================================
Pin            Frequency Period    Requirement at the pin
============== ========= ========= ===============================================
``clk_core``   125 MHz   8.0 ns    Fabric clock
``clk_axi``    62.5 MHz  16.0 ns   Synchronous divide-by-two of ``clk_core``, with
                                   rising edges aligned to those of ``clk_core``
============== ========= ========= ===============================================

Each clock pin drives a tree of its own, and the ``clk_axi`` tree is
balanced to the ``clk_core`` tree. The insertion delay is at most 3.0 ns and
the skew at most 0.6 ns over every sink, the 16 SRAM clock pins included.
The clock pins of the four filter SRAMs are reached 0.15 ns before the mean
register arrival, which gives the filter read more time, and those of the
two-port SRAMs are balanced to the registers. The Liberty models give the
insertion delay of each clock at each corner. The top level must clock its
registers that face the block at the block's mean register arrival, that
is, reach the block's clock pins earlier than those registers by that delay,
because the port budgets count from it.

The arrival times at the slow corner, on extracted wires, are listed below.
They were measured on the routed layouts of run 39 by the project's clock
script. The 14,531 sinks include the 16 SRAM clock pins and the 114 spare
flip-flops.

============== ======== ================================ ================================
Clock          Sinks    Revision A                       Revision B
============== ======== ================================ ================================
``clk_core``   14,450   2.099 to 2.417 ns                2.093 to 2.412 ns
``clk_axi``    81       2.276 to 2.309 ns                2.276 to 2.309 ns
Both clocks    14,531   2.099 to 2.417 ns, skew 0.318 ns 2.093 to 2.412 ns, skew 0.319 ns
============== ======== ================================ ================================

The block times paths between its two clocks as single-cycle ``clk_core``
paths, with the rising edges aligned at its pins. Any offset between the two
pins comes straight off the margin of those paths, so it must stay within the
hold uncertainty of 50 ps. During scan shift both clock pins carry the
25 MHz test clock, so the top level must bypass its divider then.

``rst_core_n`` is asserted asynchronously and released inside the block on
``clk_core``. After its release the block clears its directory for 512
cycles, and only then do the core ports raise ``ready`` and the memory link
return its read-data credits. The counters, the error log and the command
levels, which the AXI4-Lite port reads, clear only at the second ``clk_core``
edge after ``rst_core_n`` falls (interface, section 6), so it must be held low
for at least three ``clk_core`` cycles with the clock running. ``rst_axi_n`` is
sampled on ``clk_axi`` for both assertion and release, so it must be held low
for at least three ``clk_axi`` cycles with the clock running. Either reset may
be asserted alone, and both clocks must run while a reset is released.

7 Port timing budgets
=====================

Each budget is the time that the top level may use outside the block. For an
input it runs from the top level's clock edge to the block's pin, and for an
output from the block's pin to the top level's capturing register, setup
included. Budgets count from the mean clock arrival at the block's registers.
The block is timed with each input driven by an ``sg13g2_buf_4`` and each
output loaded with 20 fF. The budgets are listed below.

========================== ============= ============ ============
Ports                      Clock         Revision A   Revision B
========================== ============= ============ ============
``coreC_*``                ``clk_core``  3.2 ns       4.0 ns
``mem_*``                  ``clk_core``  3.6 ns       4.4 ns
``axi_*``, ``irq_err``     ``clk_axi``   8.0 ns       8.0 ns
Test pins                  ``clk_core``  3.2 ns       3.2 ns
========================== ============= ============ ============

The memory link's budgets are 45% and 55% of the ``clk_core`` period, and
the AXI4-Lite budget is 50% of the ``clk_axi`` period. The test pins' budget
is 40% of the ``clk_core`` period, and that of ``scan_in[15]``,
``scan_out[15]`` and ``rst_axi_n`` 40% of the ``clk_axi`` period (6.4 ns).
In scan shift every port has 40% of the 40 ns test clock period, which is
16 ns.

Every port is registered at the block's edge. No logic lies between a pin
and its flip-flop, except that ``mem_rd_data`` and ``mem_rd_tag`` pass the
load enables of the receive slots before the slots' flip-flops.

8 Scan
======

Every flip-flop of the block, the spare ones included, is on one of 16 scan
chains, chain ``k`` running from ``scan_in[k]`` to ``scan_out[k]``. Chain 15
holds only the 81 ``clk_axi`` flip-flops, and chains 0 to 14 hold 962 or 963
``clk_core`` flip-flops each, 14,515 flip-flops in all (scan shift run of
run 39). Shift runs at 25 MHz on both clock pins.

During shift ``scan_en`` is high, which opens every clock gate, and
``test_mode`` is high, which lets the reset pins drive the internal resets
directly. ``rst_core_n`` and ``rst_axi_n`` must be held high during shift. In
functional use ``scan_en`` and ``test_mode`` are low. The SRAMs are not on the
chains, and their built-in test pins are tied off inside the block.

9 Hand-off views
================

Each revision is delivered with the views listed below. The LEF abstracts,
timing models and pin files are kept in the repository, those of release 2.0
in ``views/2.0``, those of release 1.2 in ``views/`` and those of release 1.1
in ``views/1.1``. The sign-off run of each revision checks that they equal
the ones built from its routed database. The other views are built by
``make views`` and ``make signoff``.

================ ==================================== ====================================================
View             File                                 Contents
================ ==================================== ====================================================
GDS              ``scu.gds``                          The full layout, with the SRAMs and standard cells
                                                      merged
LEF abstract     ``views/2.0/NAME.lef``               Outline, signal pins on their layers, ``VDD`` and
                                                      ``VSS`` pins on the 22 TopMetal1 straps of each net,
                                                      obstructions over the whole block on Metal1 to
                                                      Metal5 and TopMetal1
Liberty,         ``views/2.0/NAME_slow.lib``,         A timing model at each corner (1.08 V 125 C,
functional       ``NAME_typ.lib``,                    1.2 V 25 C, 1.32 V -40 C), functional mode
                 ``NAME_fast.lib``
Liberty, shift   ``views/2.0/NAME_shift_slow.lib``,   A timing model at the slow and fast corners, scan
                 ``NAME_shift_fast.lib``              shift mode
Pin file         ``views/2.0/NAME_pins.csv``          Name, direction, interface, edge, layer, position
                                                      and budget of each pin
Netlist          ``NAME.v``                           The routed Verilog netlist with its scan chains
SPEF             ``NAME_CORNER.spef``                 Parasitics of the routed block at each corner
SDC              ``NAME_func.sdc``,                   Constraints of the functional and shift modes
                 ``NAME_shift.sdc``
================ ==================================== ====================================================

``NAME`` is ``scu`` for revision A and ``scu_revb`` for revision B. Each
timing model was written from the routed block's extracted parasitics, in a
session with only its own corner and mode loaded and from its mode's
constraints without the inputs' driving cell, so that neither the other
corners' delays nor the driver's delay enter its arcs. The shift model of a
corner reads the SPEF written for the functional model of that corner. A
model holds, for every signal pin, the setup and hold arcs of the inputs and
the early and late clock-to-output arcs of the outputs, counted from the
clock pin, with the clock insertion delay, minimum period and pulse width of
each clock. Neither mode's model holds power. The extraction rules of the
kit have one corner, so the models of one mode differ by their cell
libraries, not by their wire values.

The timing models and the sign-off figures come from the cell libraries that
sign-off reads, those of the OpenROAD flow platform for IHP SG13G2. They are
``sg13g2_stdcell`` at revision 0.1.3, and the slow corner's library is
``sg13g2_stdcell_slow_1p08V_125C``. The kit's later views of the same cells,
revision 0.1.4, were measured up to 0.28 ns slower on the block's worst paths
(run record r10, release 1.0), and the 125 MHz margin was not measured on
them. At the required 115 MHz the period is 0.695 ns longer than at 125 MHz,
which covers that gap.

The two modes' models differ as listed below. Revision B has no shift
constraints of its own, because its budgets change only in the functional
mode.

====================== ===================================== =====================================
Pins                   Functional model                      Shift model
====================== ===================================== =====================================
``scan_en``,           Held at 0, no arcs                    Held at 1, no arcs
``test_mode``
``rst_core_n``,        Setup arcs into the synchronizers,    Setup arcs through the reset trees,
``rst_axi_n``          no hold arcs                          from ``rst_core_n`` to ``clk_axi``
                                                             too, no hold arcs
``scan_in``,           Setup and hold arcs, clock-to-output  As in the functional model
``scan_out``           arcs
Other signal pins      Setup and hold arcs, clock-to-output  As in the functional model
                       arcs
Inputs without a load  No arcs, 0.1 fF                       No arcs, 0.1 fF
====================== ===================================== =====================================

The cell library's setup and hold arcs of the scan flip-flops do not depend
on the scan enable, so neither mode's case analysis removes the functional
or the scan data arcs. The shift model therefore differs from the
functional model of its corner only at the reset pins, and every other
table of the two agrees within 3 ps. At the slow corner the release of
``rst_core_n`` must reach its pin 4.94 ns before the ``clk_core`` edge in
shift, against 1.03 ns after it in functional use (both at the smallest
slews, in the release 2.0 models of either revision). The minimum period
that the shift model gives each clock is that of the functional paths, which
stay timed, and lies far below the 40 ns shift period. The top level times its scan and reset paths in shift with the shift
model and the 16 ns port budgets of the shift mode (section 7).

Every input with a load in the netlist must show a nonzero pin capacitance
and setup and hold arcs to its clock in each model, unless its mode holds it
constant or leaves it out of hold, and every ``scan_in`` and ``scan_out``
pin must be timed in each shift model. ``axi_araddr[1:0]``,
``axi_awaddr[1:0]``, ``axi_wdata[31:4]`` and ``axi_wstrb[3:1]`` have no load
and no arcs. ``mem_rd_last`` has no load in release 1.0. In release 1.1 it
drives a spare flip-flop through a port buffer, and from release 1.2 on the
framing check reads it. In release 2.0 it reaches the framing check's
register through its input cell, a delay cell, and the spare flip-flop's D
is tied low. Every functional model must show ``mem_rd_last`` with setup and
hold arcs to ``clk_core``. The views of release 1.0 fail that rule.

10 Revision B
=============

Revision B serves the top level's floorplan revision B, which moves the memory
controller north. It is an engineering change on the signed-off revision A
database, made by a script, and differs from revision A only as follows:

- Each ``mem_*`` pin lies 942.48 um north of its revision A place, in the
  north third of the east edge, in the same order and on the same layer and
  track.
- The core port budgets are 4.0 ns and the memory link budgets 4.4 ns
  (section 7).
- The port cell of each memory link pin, a buffer or an inverter, moves
  north with its pin and is made an 8x cell (``sg13g2_buf_8`` or
  ``sg13g2_inv_8``), and any antenna diode on the pin's net moves with it.
  That holds for all 190 pins. In the routed layout the buffer of
  ``mem_rd_valid`` ends as an ``sg13g2_buf_16``.
- The moved nets are routed again and repaired. The change touches 292
  instances (271 resized, 212 moved, 191 of them both), against its limit
  of 2,000 (run 39). It changes no clock-tree cell and moves no port
  flip-flop.

The outline, every other pin, the supply pins, the clock tree and the SRAMs
are those of revision A, and the netlist is equivalent to the frozen RTL.
The chip team uses the set of views that matches its floorplan.

The ``mem_*`` input loads of the release 2.0 slow models are listed below,
with those of release 1.2 for comparison. The top level sizes its drivers to
them.

====================================== ========== ============ ========== ============
Inputs                                 1.2, A     1.2, B       2.0, A     2.0, B
====================================== ========== ============ ========== ============
73 of the 81 inputs                    3.2 to 5.9 182 to 259   3.3 to     9.6 to 11.8
                                       fF         fF           10.8 fF    fF
``mem_rd_valid``                       4.9 fF     166 fF       3.8 fF     20.7 fF
``mem_rd_last``                        4.3 fF     252 fF       3.7 fF     10.3 fF
``mem_rd_data[1]``, ``[11]``,          3.4 to 4.5 122 to 242   21.5 to    25.9 to
``[26]``, ``[33]``, ``[53]``,          fF         fF           224.2 fF   161.6 fF
``mem_rd_tag[1]``
====================================== ========== ============ ========== ============

The last six inputs drive a buffer or inverter that the timing repair of
release 2.0 placed 140 to 1,090 um inside the east edge, so even revision A
presents their wire. In revision B that cell moves north with its pin and
keeps its distance from the edge. The loads are the pin capacitances of the
slow functional models of run 39, as committed in ``views/2.0``.

11 Release 1.2
==============

Release 1.2 adds the memory link's read framing check (Stonefly-SCU
interface, section 3.1) as a change in metal alone, on the 1.1 database of
each revision. Spare cells already placed in release 1.1 take the new logic,
and only wires change. For the top level the release differs from 1.1 as
listed below.

================== ===========================================================
Item               Change in release 1.2
================== ===========================================================
Function           A valid read beat whose ``mem_rd_last`` disagrees with the
                   block's count of four beats a line is a framing error. It
                   sets a sticky flag, adds one to ``PROTO_COUNT`` and loads an
                   empty error log with source 3, so ``irq_err`` rises while
                   ``CTRL[1]`` is set. Miss path, fill rate and latency are
                   unchanged.
Software view      ``PROTO_COUNT`` also counts framing errors, ``ERR_LOG_INFO``
                   has source code 3 and ``ERR_LOG_ADDR`` reads zero for it.
                   ``CLEAR`` also clears the flag. On a source 3 error,
                   software must assert ``rst_core_n``, because only the reset
                   brings the link back into step.
Timing models      Rebuilt from the changed layouts, with the same pins and
                   arcs. ``mem_rd_valid`` now drives the framing register as
                   well, and its setup rises by up to 0.07 ns at the slow
                   corner and 0.03 ns at the fast one, and its hold by up to
                   0.04 ns. Every other arc moves by less than 0.02 ns.
Pins and LEF       Unchanged: the LEF abstracts and pin files equal those of
                   release 1.1, which the views check confirms
Power              Unchanged grid and supply pins. Three spare flip-flops,
                   already clocked in 1.1, now toggle with read traffic
================== ===========================================================

The figures of the timing models come from ``scripts/compare_liberty.py``,
which compares every arc of the 1.2 model with the 1.1 model of the same
revision, corner and mode. About 8,000 of the 12,647 arcs of each slow and
typical model move by 1 to 3 ps. They follow the clock tree, whose
insertion delay at the slow corner rises by 2 to 5 ps (2.442 to 2.804 ns in
1.1, 2.447 to 2.806 ns in 1.2 for revision A) as the new wires pass beside its
nets. The fast models move less.

Release 1.2 was followed by release 2.0 (section 12). The views of release
1.2 stay in ``views/`` and those of release 1.1 in ``views/1.1``, and a top
level that still integrates one of these releases takes its views. The
Stonefly-SCU README (section 2) describes how each release is built.

12 Release 2.0
==============

Release 2.0 is the 125 MHz speed grade. Its layouts are placed, clocked and
routed anew at a ``clk_core`` period of 8.0 ns. The outline, pins, supply
pins, SRAMs and their places, power grid, spare clusters and clock structure
are those of release 1.2. For the top level the release differs from 1.2 as
listed below.

================== ===========================================================
Item               Change in release 2.0
================== ===========================================================
Function           Unchanged from release 1.2. The framing check is written
                   into the RTL instead of being made from spare cells in
                   metal. The memory link's receive slots load through data
                   enables instead of clock gates, and no cycle at the pins
                   changes.
Software view      Unchanged
Clocks and budgets ``clk_core`` runs at 125 MHz (8.0 ns) and ``clk_axi`` at
                   62.5 MHz (16.0 ns), still the top level's divide-by-two.
                   The functional budgets shrink with the period (section 7).
                   Shift stays at 25 MHz with 16 ns budgets.
Timing models      Rebuilt from the new layouts, with the same pins and arcs.
                   The clock insertion delay is 0.27 to 0.42 ns shorter at the
                   slow corner, so setup arcs rise and hold and
                   clock-to-output arcs fall. The figures follow the table.
Pins and LEF       The LEF's outline, pin shapes, layers and obstructions equal
                   those of release 1.2, as do the pin files in every column
                   but the budget. The LEF's antenna figures and the pin
                   files' budgets are new.
Revision B         Each memory link pin's port cell moves with its pin and is
                   an 8x cell, so most ``mem_*`` inputs present 9.6 to 11.8 fF
                   instead of 182 to 259 fF (section 10).
Power              Grid and supply pins unchanged. The power at the
                   workload's activity is 53.32 mW in revision A and
                   53.42 mW in revision B, against 45.28 and 45.31 mW in
                   release 1.2 (sign-off, run 40 and run 32).
================== ===========================================================

The views check of each revision compares these parts of the 2.0 LEF
abstract and pin file with those of release 1.2 and finds them equal. The
antenna figures and the budgets are new, so the top level takes the LEF
abstract, pin file and timing models of release 2.0 together.

The committed timing models of ``views/2.0``, which come from the routed
layouts of run 39 and which run 40 rebuilt byte for byte, were compared with
``scripts/compare_liberty.py``, each with the release 1.2 model of the same
revision, corner and mode. Every pair has the same 2,135 pins and the same
arcs (12,647 in a functional model, 12,648 in a shift model), and the script
found no arc or pin in one model only. Nearly every table of release 2.0 has
a slightly different index grid, which the script interpolates onto the 1.2
grid. At the slow corner 8,977 arcs of revision A and 9,412 of revision B
move by more than 20 ps.

The models hold no port budget. The core port arcs of the two 2.0 revisions
agree within 17 ps at every corner, although their budgets differ by 0.8 ns.
The shorter budgets therefore reach the top level through the pin files and
section 7, and the required time of each port moves by the change of its
budget. The arcs move with the new layouts, and most of all with the clock
tree. Its insertion delay in the models is 0.27 to 0.42 ns shorter at the
slow corner, 0.14 to 0.25 ns at the typical corner and 0.06 to 0.16 ns at
the fast corner. Every arc counts from the clock pin, so setup arcs rise and
hold and clock-to-output arcs fall by about that much.

The changes of the slow functional models by pin group are listed below in
ns, as the script prints them with ``--groups``. Each figure is the script's
largest change over a table's common points, and the median is taken over
the arcs of the group.

================================= ================ ======== ======== ======== ========
Pins                              Arcs             Median,  Largest, Median,  Largest,
                                                   A        A        B        B
================================= ================ ======== ======== ======== ========
``coreC_*`` inputs                Setup            +0.39    +1.23    +0.40    +1.24
``coreC_*`` inputs                Hold             -0.41    -0.98    -0.42    -0.99
``coreC_*`` outputs               Clock to output  -0.28    -0.96    -0.29    -0.97
``mem_*`` inputs                  Setup            +0.45    +1.20    +0.33    +1.27
``mem_*`` inputs                  Hold             -0.28    -1.02    -0.20    -1.09
``mem_*`` outputs                 Clock to output  -0.23    -1.24    -1.01    -2.16
``mem_*`` outputs                 Transition       0.00     +0.03    -1.54    -1.74
``axi_*`` inputs                  Setup            +0.31    +0.42    +0.31    +0.42
``axi_*`` inputs                  Hold             -0.34    -0.45    -0.34    -0.45
``axi_*`` outputs, ``irq_err``    Clock to output  -0.10    +1.08    -0.10    +1.08
``axi_*`` outputs, ``irq_err``    Transition       +0.54    +1.02    +0.54    +1.02
``scan_in``                       Setup            +0.21    +1.13    +0.22    +1.14
``scan_in``                       Hold             -0.25    -1.10    -0.26    -1.11
``scan_out``                      Clock to output  -0.38    -0.74    -0.39    -0.75
``rst_core_n``, ``rst_axi_n``     Setup            +0.36    +1.84    +0.36    +1.85
================================= ================ ======== ======== ======== ========

In revision A the largest setup changes are those of ``rst_core_n``
(+1.84 ns), ``core5_req_op[1]`` (+1.23 ns) and ``mem_rd_data[64]``
(+1.20 ns), and the largest hold changes those of ``scan_in[2]`` (-1.10 ns)
and ``mem_rd_data[64]`` (-1.02 ns). The largest clock-to-output changes are
those of ``mem_wd_data[9]`` (-1.24 ns) and ``mem_wd_data[4]`` (-1.19 ns),
and among the core outputs that of ``core7_rd_data[69]`` (-0.96 ns).
Revision B's memory link outputs are faster, because their 8x port cells
now sit at the pins (section 10). The loads of their 1.2 tables begin at the
0.14 to 0.25 pF of each pin's own wire, and those of their 2.0 tables at 1.2
to 6.8 fF. Over the loads of the 1.2 tables their clock-to-output falls by
up to 2.16 ns (``mem_wd_data[7]``) and their transition by 1.31 to 1.74 ns.
The AXI4-Lite outputs' transitions rise by up to 1.02 ns at the largest load
that the 1.2 and 2.0 tables share (0.19 pF for ``axi_rdata[5]``), but by at
most 0.10 ns at the 20 fF of section 7. The minimum period of ``clk_core``
in the slow models is 7.85 ns in revision A and 7.73 ns in revision B,
against 8.28 ns in release 1.2.

The typical and fast models move less. Their largest changes are +1.10 ns
and +0.68 ns in revision A (setup of ``rst_core_n``), and -1.28 ns (clock to
output of ``mem_wd_data[7]``) and -0.92 ns (transition of
``mem_wd_data[6]``) in revision B. The shift models move as the functional
models of their corner, except for their reset arcs. To ``clk_axi`` the
setup of ``rst_axi_n`` rises by up to 2.91 ns at the slow corner and
1.12 ns at the fast corner, and that of ``rst_core_n`` by 2.96 and 1.21 ns.
The setup of ``rst_core_n`` to ``clk_core`` rises by 0.82 to 0.83 ns at the
slow corner and by 0.08 ns at the fast corner, where the functional models
give 1.84 to 1.85 and 0.68 ns.

13 Release 2.1
==============

Release 2.1 is the 125 MHz grade at release 1.2's area and energy. Its
layouts are built anew from changed RTL and flow settings, with the
function, clocks, budgets, outline, pins, supply pins, SRAMs and their
places, power grid, spare clusters and clock structure of release 2.0. For
the top level it differs from release 2.0 as listed below, from the views
of run 64 in ``views/2.1``, rebuilt equal in run 67.

================== ===========================================================
Item               Change in release 2.1
================== ===========================================================
Function           Unchanged. The memory link's receive slots and line tags
                   are gated again, on the registered write pointer, and the
                   bridge's buffer match is rewritten in logic alone; both
                   are proved equal to release 2.0's modules.
Software view      Unchanged
Clocks and budgets Unchanged from release 2.0 (section 7)
Input pins         Every loaded input drives one fixed buffer beside its pin
                   in both revisions. The loaded inputs present 3.5 to 7.6 fF
                   in the slow models, where release 2.0 had up to 224.2 fF
                   on ``mem_rd_tag[1]`` of revision A and 161.6 fF on revision
                   B. The 35 unread AXI4-Lite inputs stay unloaded.
Timing models      Rebuilt from the new layouts, with the same pins. The clock
                   insertion delay over every sink is 2.640 ns in revision A
                   and 2.671 ns in revision B at the slow corner (own clock
                   script), against 2.417 and 2.412 ns in release 2.0.
Pins and LEF       The LEF's outline, pin shapes, layers and obstructions equal
                   those of releases 2.0 and 1.2, as do the pin files in every
                   column but the budget (views check).
Power              Grid and supply pins unchanged. Sign-off power at the
                   workload 47.250 mW (A) and 47.339 mW (B), against
                   53.321 and 53.424 mW in release 2.0; worst static
                   drop 1.57% (run 67).
DRC                The kit's main deck (run 67) and its extra rules, latch-up
                   and fill rules included (run 70, 862 rules), find no
                   marker in either revision's GDS. Fill and the density
                   rules stay with the chip, as in earlier releases.
================== ===========================================================

The top level takes the LEF abstract, pin file and timing models of release
2.1 together. The arcs of the 2.1 models were not compared with those of
2.0 by ``scripts/compare_liberty.py`` in this release.

14 Release 2.2
==============

Release 2.2 mends seven cases in which release 2.1 broke the interface or
could hang (design review, section 5). Its layouts are built anew from the
mended RTL with release 2.1's flow settings, clocks, budgets, outline, pins,
supply pins, SRAMs and their places, power grid, spare clusters and clock
structure. For the top level it differs from release 2.1 as listed below,
from the views of run 83 in ``views/2.2``.

================== ===========================================================
Item               Change in release 2.2
================== ===========================================================
Function           A snoop that meets two buffer lines of one address is
                   answered by the line that holds data. Fills, snoop answers
                   and later snoops never wait for memory's write-data
                   credits, and a ReadShared of a dirty line reaches the
                   requester before memory has the line. A line taken by a
                   snoop as it becomes Full is written to memory once. Each
                   cluster's buffer takes up to 62 WriteBacks, and its other
                   two lines hold the copies of dirty lines for memory.
Memory link        Memory may hold back write-data credits until it has
                   returned earlier reads (interface, section 3). Release 2.2
                   wrote to memory only while it held four write-data
                   credits, which section 15 lifts.
Software view      Each protocol event adds one to ``PROTO_COUNT``, so a
                   local bus can add more than one in a cycle. During
                   ``rst_core_n`` the AXI4-Lite port returns the values that
                   interface section 6 lists.
Resets             ``rst_core_n`` must be held low for at least three
                   ``clk_core`` cycles with the clock running (section 6).
Clocks and budgets Unchanged from release 2.1 (section 7)
Timing models      Rebuilt from the new layouts, with the same pins. The clock
                   insertion delay over every sink is 2.415 ns in revision A
                   and 2.423 ns in revision B at the slow corner (own clock
                   script), against 2.640 and 2.671 ns in release 2.1.
Pins and LEF       The LEF's outline, pin shapes, layers and obstructions equal
                   those of releases 2.1, 2.0 and 1.2, as do the pin files in
                   every column but the budget (views check).
Power              Grid and supply pins unchanged. Sign-off power at the
                   workload 48.294 mW (A) and 48.365 mW (B) in run 85,
                   against 47.250 and 47.339 mW in release 2.1.
DRC                The kit's main deck and LVS find no marker in either
                   revision's GDS (run 88), nor do its extra rules (run 87).
                   Fill and the density rules stay with the chip.
================== ===========================================================

The top level takes the LEF abstract, pin file and timing models of release
2.2 together. The arcs of the 2.2 models were not compared with those of
2.1 by ``scripts/compare_liberty.py``.

15 Release 2.3
==============

Release 2.3 mends three cases in which release 2.2 lost a written-back line
or hung (design review, section 6). Its layouts are built anew from the
mended RTL with release 2.2's flow settings, clocks, budgets, outline, pins,
supply pins, SRAMs and their places, power grid, spare clusters and clock
structure. For the top level it differs from release 2.2 as listed below,
from the views of run 93 in ``views/2.3``.

================== ===========================================================
Item               Change in release 2.3
================== ===========================================================
Function           A snoop that a core of the cluster has supplied no longer
                   takes a later WriteBack of its line from the buffer. A
                   copy always finds a bridge queue entry, so a full queue
                   no longer hangs a cluster.
Memory link        Memory may grant any number of write-data credits from 1
                   to 31 (interface, section 3). The link holds three beats
                   of a write and accepts a drain or a copy while its credits
                   and free beat registers have room for the line, so the
                   beats of a line may leave with gaps while credits return.
Software view      Unchanged
Clocks and budgets Unchanged from release 2.2 (section 7)
Timing models      Rebuilt from the new layouts, with the same pins. The clock
                   insertion delay over every sink is 2.863 ns in revision A
                   and 2.865 ns in revision B at the slow corner (own clock
                   script), against 2.415 and 2.423 ns in release 2.2, and
                   the models' port arcs move with it.
Pins and LEF       The LEF's outline, pin shapes, layers and obstructions equal
                   those of releases 2.2, 2.1, 2.0 and 1.2, as do the pin
                   files in every column but the budget (views check).
Power              Grid and supply pins unchanged. Sign-off power at the
                   workload 49.596 mW (A) and 49.677 mW (B) in run 94,
                   against 48.294 and 48.365 mW in release 2.2 and over the
                   goals of 49.2 and 49.3 mW; worst static drop 1.15%.
DRC                The kit's main deck and LVS find no marker in either
                   revision's GDS (run 94). Its extra rules were not run on
                   release 2.3. Fill and the density rules stay with the
                   chip.
================== ===========================================================

The top level takes the LEF abstract, pin file and timing models of release
2.3 together. The arcs of the 2.3 models were not compared with those of
2.2 by ``scripts/compare_liberty.py``.
