=============================================================================
r01 Grid via bars block vertical routing
=============================================================================

1 Run
=====

Global routing was tried on the detailed placement of the first netlist,
before the clock tree, with the layer adjustments of the flow (Metal1 and
Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). The router gave up with
overflow across most of the core.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          282465        174098           61.64%             0 / 14 / 48312
    Metal4          810433        230834           28.48%             0 / 10 / 58008
    Total          3256403        992554           30.48%            27 / 24 / 109491

By the router's own count, 3% of the die asked for more than detailed
routing could fill, up to 325% near (1065.6, 1281.6) um, and the first
routes were 144,531 tracks over capacity.

2 Cause
=======

Of the 109,491 tracks of overflow at the end, 106,320 were on the vertical
layers. The congestion map showed them as horizontal stripes across the
whole core, two every 60.48 um, at the Metal5 straps of the grid. The
power grid joined each Metal5 strap to the Metal1 rail under it along its
full length, and the generated via was an array of one row and 4,858 cuts
(``via1_2_1992000_220_1_4858``), so Metal2, Metal3 and Metal4 each carried a
bar of metal the width of the core under every strap. No vertical wire
can cross such a bar below Metal5, so the core was cut into bands of 24
and 36 um with no vertical way between them. The global router only counts
the bars as lost capacity, so it reported congestion rather than a
blockage, and detailed routing could not have closed.

3 Fix
=====

The Metal1 to Metal5 and Metal1 to TopMetal1 connections of the grid are
now held to four cuts across (``add_pdn_connect -max_columns 4``). Each
Metal5 strap meets its rail through one stack of four cuts, and the rails
are fed mainly through the stacks under the TopMetal1 straps, every 90 um.
These stacks now block four tracks of Metal2 and Metal4 each rather than
twelve. The grid passes ``check_power_grid`` on both nets. Without any
Metal1 to Metal5 connection the grid generator stops on unconnected
channels (PDN-0179), so the single stack is kept.

The static drop of the rails between stacks 90 um apart was estimated
at well under 1 mV, since a rail section carries some microamperes. The
drop is judged by sign-off.

4 Result
========

The table compares global routing before and after the change, with the
same placement settings and adjustments. The RTL moved on between the two
runs (54,276 and 56,716 cells), and the second run also has the clock
tree and timing repair, but no other change comes near this size.

============================== ============= =============
Figure                         Before        After
============================== ============= =============
Overflow of the first routes   144,531       32,053
Overflow at the end            109,491       815
Die above 100%                 3.0%          0.0%
Tightest area                  325%          92%
============================== ============= =============

These are runs 1 and 5 of the table of runs. The remaining overflow lay at
the west end of the filter column and in the gap between the two SRAMs of
the lower row of cluster 1 (r03).
