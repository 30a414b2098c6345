=============================================================================
r03 Channels, gaps and placement density
=============================================================================

1 Runs
======

Once the grid's via bars were gone (r01), global routing left a few
hundred to two thousand tracks of overflow in a few places, all at the
ends of macro channels and in the gaps between macros. Each idea was
judged at global route, after the clock tree and the timing repair that
follows it. The netlist changed under the first runs as the RTL was
finished (56,716, 57,406 and 57,434 cells), which moved the hot spots
between runs. From run 10 on the netlist was held at 57,434 cells for the
comparison.

2 Findings
==========

Run 5 (grid fixed, first floorplan) left 815 tracks of overflow. The
congestion map had two hot spots. The first lay at the west mouth of the
160 um gap between the filter pairs, where the wires of the memory link
cross the filter column below Metal5 and meet the captured SRAM data:

::

    418 u_directory.cap_bank0_way#    378 mem_rd_data    356 mem_wd_data
    409 u_directory.cap_bank1_way#    188 mem_req_addr   184 u_directory.dec_vic_addr

(nets by the number of crowded gcell edges they cross). The second was
the 20 um slot between the two SRAMs of the lower row of cluster 1, which
is the way north for the control registers, AXI4-Lite and scan ports of
the south strip.

Detailed routing was started on run 8 and stopped within a minute,
because of its overflow. With a wider gap, the slot at 120 um and the
channels at 100 um, the hot spots moved into the channels, where the
placer had put wide logic with many pins: the line address compare of a
bridge, and the slot order of the other bridge at the east end of a
filter channel.

::

    426 u_bridge1.g_line_addr    257 u_bridge1.eng_addr    129 u_bridge1.cand_addr
    372 u_bridge0.slot_after     50 u_bridge0.slot_cancel

Holding the whole of each channel to 30% density pushed that logic far
from its SRAMs. The wire length grew by a fifth and the overflow rose to
9,448, so that was taken back. Spreading the whole placement a little
cured what was left. A density of 0.45 kept the slack and left 175
tracks of overflow, and 0.42 left 19 tracks for 0.33 ns of setup slack,
which still leaves 0.11 ns at global route. The flow uses 0.42.

With a buffer on every port (from run 16, see r04) the overflow rose
again to 1,854 tracks, now at both ends of the channel of filter bank 0,
where logic of bridge 0 had settled (``u_bridge0.g_slot``,
``u_bridge0.gq_addr``). Widening both filter channels from 100 to 130 um
(run 19) brought it down to 458 tracks with no gcell over 96%, for
0.27 ns of clk_core setup slack after routing (+0.39 to +0.12 ns). At
global route that run missed by 0.10 ns on one path, which routing and
extraction recovered.

3 Changes
=========

The table lists the floorplan changes that were kept.

=================================== =========== ===========
Setting                             Before      After
=================================== =========== ===========
Gap between the filter pairs        160 um      220 um
Pin channels of the bridges         80 um       100 um
Pin channels of the filter          80 um       130 um
Gap between SRAMs of an edge row    20 um       120 um
Gap mouths, west strip, row gap     none        25 to 50% density
Global placement density            0.5         0.42
=================================== =========== ===========

4 Result
========

Each run below is at global route after timing repair. Setup slack is
that of clk_core at the slow corner. The reset bound on ``rst_axi_n``
missed in runs 5 to 13 (see the route record) and is left out here.

==== ================================= ======== ======== ========= ========
Run  Change                            Cells    Overflow Tightest  Setup
==== ================================= ======== ======== ========= ========
5    grid fixed                        56,716   815      92%       n/a
6    gap 220, slot 50, gap mouths      56,716   253      91%       +0.46
7    west strip at 50%                 56,716   189      96%       +0.61
8    channels 100                      57,406   2,183    123%      -0.09
9    slot 120 at 25%                   57,406   1,406    112%      n/a
10   channels at 30% density           57,434   9,448    110%      n/a
11   channels free again               57,434   786      105%      +0.57
12   placement density 0.45            57,434   175      89%       +0.44
13   placement density 0.42            57,434   19       86%       +0.11
18   port buffers, filter channels 100 58,078   1,854    104%      +0.21
19   filter channels 130               58,078   458      96%       -0.10
==== ================================= ======== ======== ========= ========
