=============================================================================
Stonefly-SCU integration notes
=============================================================================

The snoop control unit ``scu`` is delivered as one flat hard block in IHP
SG13G2, with its ten SRAMs inside, clocked at 115 MHz. It joins eight L1 data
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
take the release 1.1 pin file and abstract.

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
``clk_core``   115 MHz   8.695 ns  Fabric clock
``clk_axi``    57.5 MHz  17.39 ns  Synchronous divide-by-two of ``clk_core``, with
                                   rising edges aligned to those of ``clk_core``
============== ========= ========= ===============================================

Each clock pin drives a tree of its own, and the ``clk_axi`` tree is
balanced to the ``clk_core`` tree. The insertion delay is at most 3.0 ns and
the skew at most 0.6 ns over every sink, the 16 SRAM clock pins included. At
the slow corner, on extracted wires, the ``clk_core`` sinks are reached 2.44
to 2.80 ns after the pin and the ``clk_axi`` sinks 2.62 to 2.65 ns after
theirs, 0.36 ns of skew over all 14,528 sinks (the 114 spare flip-flops
included), in both revisions. The Liberty models give the
insertion delay of each clock at each corner. The top level must clock its registers that face the block
at the block's mean register arrival, that is, reach the block's clock pins
earlier than those registers by that delay, because the port budgets count
from it.

The block times paths between its two clocks as single-cycle ``clk_core``
paths, with the rising edges aligned at its pins. Any offset between the two
pins comes straight off the margin of those paths, so it must stay within the
hold uncertainty of 50 ps. During scan shift both clock pins carry the
25 MHz test clock, so the top level must bypass its divider then.

``rst_core_n`` is asserted asynchronously and released inside the block on
``clk_core``. After its release the block clears its directory for 512
cycles, and only then do the core ports raise ``ready`` and the memory link
return its read-data credits. ``rst_axi_n`` is sampled on ``clk_axi`` for both
assertion and release, so it must be held low for at least three ``clk_axi``
cycles with the clock running. Either reset may be asserted alone, and both
clocks must run while a reset is released.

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
``coreC_*``                ``clk_core``  3.5 ns       4.35 ns
``mem_*``                  ``clk_core``  3.91 ns      4.78 ns
``axi_*``, ``irq_err``     ``clk_axi``   8.7 ns       8.7 ns
Test pins                  ``clk_core``  3.48 ns      3.48 ns
========================== ============= ============ ============

The memory link's budgets are 45% and 55% of the ``clk_core`` period. The
test pins' budget is 40% of the ``clk_core`` period, and that of
``scan_in[15]``, ``scan_out[15]`` and ``rst_axi_n`` 40% of the ``clk_axi``
period (6.96 ns). In scan shift every
port has 40% of the 40 ns test clock period, which is 16 ns. Every port is
registered at the block's edge, with no logic between the pin and its
flip-flop.

8 Scan
======

Every flip-flop of the block, the spare ones included, is on one of 16 scan
chains, chain ``k`` running from ``scan_in[k]`` to ``scan_out[k]``. Chain 15
holds only the 81 ``clk_axi`` flip-flops, and chains 0 to 14 hold 962 or 963
``clk_core`` flip-flops each, 14,512 flip-flops in all. Shift runs at 25 MHz on both clock pins.

During shift ``scan_en`` is high, which opens every clock gate, and
``test_mode`` is high, which lets the reset pins drive the internal resets
directly. ``rst_core_n`` and ``rst_axi_n`` must be held high during shift. In
functional use ``scan_en`` and ``test_mode`` are low. The SRAMs are not on the
chains, and their built-in test pins are tied off inside the block.

9 Hand-off views
================

Each revision is delivered with the views listed below. The LEF abstracts,
timing models and pin files are kept in the repository (``views/``), and
the sign-off run of each revision checks that they equal the ones built from
its routed database. The other views are built by ``make views`` and
``make signoff``.

================ ================================ ====================================================
View             File                             Contents
================ ================================ ====================================================
GDS              ``scu.gds``                      The full layout, with the SRAMs and standard cells
                                                  merged
LEF abstract     ``views/NAME.lef``               Outline, signal pins on their layers, ``VDD`` and
                                                  ``VSS`` pins on the 22 TopMetal1 straps of each net,
                                                  obstructions over the whole block on Metal1 to
                                                  Metal5 and TopMetal1
Liberty,         ``views/NAME_slow.lib``,         A timing model at each corner (1.08 V 125 C,
functional       ``NAME_typ.lib``,                1.2 V 25 C, 1.32 V -40 C), functional mode
                 ``NAME_fast.lib``
Liberty, shift   ``views/NAME_shift_slow.lib``,   A timing model at the slow and fast corners, scan
                 ``NAME_shift_fast.lib``          shift mode
Pin file         ``views/NAME_pins.csv``          Name, direction, interface, edge, layer, position
                                                  and budget of each pin
Netlist          ``NAME.v``                       The routed Verilog netlist with its scan chains
SPEF             ``NAME_CORNER.spef``             Parasitics of the routed block at each corner
SDC              ``NAME_func.sdc``,               Constraints of the functional and shift modes
                 ``NAME_shift.sdc``
================ ================================ ====================================================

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
``rst_core_n`` must reach its pin 4.95 ns before the ``clk_core`` edge in
shift, against 1.71 ns after it in functional use (both at the smallest
slews). The minimum period that the shift model gives each clock is that of
the functional paths, which stay timed, and lies far below the 40 ns shift
period. The top level times its scan and reset paths in shift with the shift
model and the 16 ns port budgets of the shift mode (section 7).

Every input with a load in the netlist must show a nonzero pin capacitance
and setup and hold arcs to its clock in each model, unless its mode holds it
constant or leaves it out of hold, and every ``scan_in`` and ``scan_out``
pin must be timed in each shift model. ``axi_araddr[1:0]``,
``axi_awaddr[1:0]``, ``axi_wdata[31:4]`` and ``axi_wstrb[3:1]`` have no load
and no arcs. ``mem_rd_last`` has no load in release 1.0. From release 1.1 it
drives a flip-flop through a port buffer, and every functional model must
show it with setup and hold arcs to ``clk_core``. The views of release 1.0
fail that rule.

10 Revision B
=============

Revision B serves the top level's floorplan revision B, which moves the memory
controller north. It is an engineering change on the signed-off revision A
database, made by a script, and differs from revision A only as follows:

- Each ``mem_*`` pin lies 942.48 um north of its revision A place, in the
  north third of the east edge, in the same order and on the same layer and
  track.
- The core port budgets are 4.35 ns and the memory link budgets 4.78 ns
  (section 7).
- The moved nets are routed again, and the layout gains the few cells that
  their repair needed. The run records list them.
- The port buffers of the memory link stay where revision A placed them, so
  each ``mem_*`` input presents the wire from its moved pin to its buffer:
  0.12 to 0.26 pF in the slow model (``mem_rd_last`` 0.25 pF), against 3 to
  6 fF in revision A. The top level sizes its drivers to these loads.

The outline, every other pin, the supply pins, the clock tree and the SRAMs
are those of revision A, and the netlist is equivalent to the frozen RTL.
The chip team uses the set of views that matches its floorplan.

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
nets. The fast models move less. The views of release 1.1
are kept in ``views/1.1``, and a top level that still integrates 1.1 takes
those. Release 1.1's layouts are unchanged, and the block can be built at
either release (see the README).
