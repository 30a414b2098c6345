=============================================================================
r16  Runs 66 and 67, release 2.1 signed off
=============================================================================

1 Runs
======

Run 66 rebuilt both layouts of release 2.1 from commit ``43812b8``
(``make gds clock eco-gds eco-clock eco-check views``, four threads). The
routed DEF of revision A equals run 64's (md5
``cbcf6addf6aaa7ce1fd3690f8fe91ab6``) and the views equal the committed
``views/2.1``. Sign-off then ran every check but ``drc`` on both revisions
side by side, seven cores each, with ``--record``: 29 checks passed for
revision A and 30 for revision B, none failed, and the figures were
committed in ``runs/signoff.csv`` (commit ``fde33ce``).

Run 67 is the release run: ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RUN_CORES=7`` in a clean clone of commit ``fde33ce``. It rebuilt
both layouts, whose routed DEFs equal run 66's byte for byte (revision B
``22bf9bcf95b3e8d49758ae7f81de0fa4``), ran every own check of ``make
signoff`` (routed floorplan, input port cells and their failing case, scan
shift through all 16 chains, reset X check, revision B floorplan and change
limits, module equivalence of the memory link and bridges against release
2.0 with its failing case, the gate enable check with its failing case,
the views check against the frames of releases 2.0 and 1.2), and gave::

    SIGNOFF PASS scu_r21: 30 passed
    SIGNOFF PASS scu_r21_revb: 31 passed

The excerpt of both reports is ``runs/r16_signoff_report.txt``. The
``record`` check found every figure within its bound of run 66's. The
``drc`` check ran the main deck only, which a release of this size keeps
to, and found no marker. The steps took: layout, own checks and views 10
min (15:16 to 15:26), the two sign-off runs side by side 33 min 11 s.

2 Release 2.1 against releases 2.0 and 1.2
==========================================

Sign-off figures of run 66 (equal to run 67's). The 1.2 and 2.0 columns are
those of run record r14, section 2.

================================ ============ ============ ============ ============ ============ ============
Figure                           A, 1.2       A, 2.0       A, 2.1       B, 1.2       B, 2.0       B, 2.1
================================ ============ ============ ============ ============ ============ ============
Period of ``clk_core``           8.695 ns     8.0 ns       8.0 ns       8.695 ns     8.0 ns       8.0 ns
Setup, func, slow                +0.394 ns    +0.157 ns    +0.126 ns    +0.308 ns    +0.256 ns    +0.303 ns
Setup, func, typical             +2.712 ns    +1.846 ns    +2.014 ns    +1.631 ns    +1.409 ns    +1.462 ns
Setup, func, fast                +3.378 ns    +2.740 ns    +2.866 ns    +2.377 ns    +2.048 ns    +2.106 ns
Hold, func, slow                 +0.228 ns    +0.252 ns    +0.163 ns    +0.229 ns    +0.252 ns    +0.167 ns
Hold, func, typical              +0.123 ns    +0.159 ns    +0.082 ns    +0.123 ns    +0.150 ns    +0.100 ns
Hold, func, fast                 +0.042 ns    +0.054 ns    +0.032 ns    +0.042 ns    +0.054 ns    +0.037 ns
Setup, shift, slow               +13.668 ns   +13.556 ns   +13.211 ns   +13.664 ns   +13.553 ns   +13.277 ns
Setup, shift, typical            +17.393 ns   +17.400 ns   +17.214 ns   +17.391 ns   +17.398 ns   +17.248 ns
Setup, shift, fast               +19.443 ns   +19.549 ns   +19.509 ns   +19.441 ns   +19.549 ns   +19.520 ns
Hold, shift, slow                +0.228 ns    +0.252 ns    +0.163 ns    +0.229 ns    +0.252 ns    +0.167 ns
Hold, shift, typical             +0.123 ns    +0.159 ns    +0.082 ns    +0.123 ns    +0.150 ns    +0.100 ns
Hold, shift, fast                +0.042 ns    +0.054 ns    +0.032 ns    +0.042 ns    +0.054 ns    +0.037 ns
Static IR drop, VDD              1.54%        1.64%        1.18%        1.56%        1.58%        1.18%
Static IR drop, VSS              n/a          1.09%        1.57%        n/a          1.09%        1.57%
Power at the workload            45.275 mW    53.321 mW    47.250 mW    45.312 mW    53.424 mW    47.339 mW
Energy of the workload run       1,013 nJ     1,098 nJ     973 nJ       n/a          1,100 nJ     974 nJ
Wire length                      8.141 m      8.202 m      8.274 m      8.345 m      8.382 m      8.456 m
Cells after synthesis            57,801       59,557       56,793       57,801       59,557       56,793
Standard-cell area (um2)         1,602,966    1,650,124    1,598,378    1,602,995    1,653,334    1,601,257
Utilization (sign-off)           n/a          n/a          47.8%        n/a          n/a          47.8%
Port register skew (sign-off)    0.147 ns     0.099 ns     0.164 ns     0.155 ns     0.095 ns     0.166 ns
Clock slew, typical (sign-off)   n/a          n/a          95.4 ps      n/a          n/a          95.5 ps
DRC markers, main deck           0            0            0            0            0            0
DRC markers, extra rules         0            not finished not run      0            not finished not run
Antenna faults (sign-off)        0            0            0            0            0            0
Cells changed by revision B      n/a          n/a          n/a          0            480 (goal)   698 (goal)
================================ ============ ============ ============ ============ ============ ============

Clock insertion and skew over every sink (own script, run 64): 2.640 and
0.579 ns (A), 2.671 and 0.586 ns (B), against 2.417 and 0.318 ns in 2.0 A.
The reasons for the moves in area, power, tree and slack are given by means
in record r15, sections 2 to 6. Reasons not traced in this record: the
lower hold at the slow and typical corners (hold margin 0.05 ns and the
slower tree leaves are the likely parts, not measured one by one), the VSS
drop, whose worst point moved to a repair buffer at the east edge
(x = 1,943 um, y = 1,414 um), and the lower shift setup.

3 Area and energy by class
==========================

From ``scripts/area_power_breakdown.py`` on the routed DEFs and the power
tables of run 66; its sums equal sign-off's area and power (checks PASS).

================  =========  =========  =========  ========  ========  ========
Class             1.2 A um2  2.0 A um2  2.1 A um2  1.2 A nJ  2.0 A nJ  2.1 A nJ
================  =========  =========  =========  ========  ========  ========
registers         915,172    915,223    915,815    397.2     448.8     397.3
clock gates       9,500      9,192      9,500      13.0      12.4      13.0
clock tree        53,100     56,858     42,836     250.5     276.9     210.5
hold delay cells  42,684     39,548     34,200     0.9       1.0       0.5
repair buffers    161,160    217,556    154,101    25.6      32.0      24.5
port cells        11,373     10,736     16,829     0.9       1.1       1.5
spares            14,789     14,789     14,789     12.5      12.5      12.4
logic             388,492    379,538    403,608    16.8      17.3      17.3
antenna diodes    6,695      6,684      6,701      n/a       n/a       0.0
SRAMs             n/a        n/a        n/a        295.6     295.6     295.6
total             1,602,966  1,650,124  1,598,378  1,013.0   1,097.6   972.6
================  =========  =========  =========  ========  ========  ========

Revision B of 2.1: 1,601,257 um2 and 974.4 nJ; its port cells are
18,576 um2 and 2.5 nJ.

4 Correlation and open items
============================

``make correlation`` on run 66's layouts and reports failed its bound:
setup gaps over 0.03 ns on 7 of the 20 worst endpoints of revision A
(worst 0.045 ns) and on 8 of revision B (worst 0.090 ns). Their causes were
not traced in the two timers. The kit's extra DRC rules were not run on the
2.1 GDS files, for want of about four hours alone on the machine. (Runs 69 and 70,
after this record, traced the gaps and ran the extra rules: run record r17.) One track
of global-route overflow stays (record r15, section 4).
