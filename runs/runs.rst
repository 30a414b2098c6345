=============================================================================
Layout runs
=============================================================================

1 Runs
======

Every layout run that decided something is listed below, with the record
that explains it. Setup slack is the worst of clk_core at the slow corner
and hold slack the worst of any clock at the fast corner, both after the
last timing repair of the stage reached. The bound on the reset inputs
missed in runs 4 to 15 and is given in the records.
Overflow is the global router's count of tracks over capacity after its
last pass. Area is the standard-cell area, without fill.

==== ============== ======== ======== ======= ======= ======== ===== ============ =======
Run  Stage reached  Cells    Setup    TNS     Hold    Overflow DRC   Area (um2)   Record
==== ============== ======== ======== ======= ======= ======== ===== ============ =======
1    global route   54,276   +0.68    0.00    n/a     109,491  n/a   1,397,915    r01
2    clock tree     55,318   +0.32    0.00    +0.10   n/a      n/a   1,508,931    r02
3    clock tree     55,318   n/a      n/a     n/a     n/a      n/a   n/a          r02
4    clock tree     55,318   n/a      n/a     +0.09   n/a      n/a   1,517,744    r02
5    global route   56,716   n/a      n/a     +0.10   815      n/a   1,573,315    r01
6    global route   56,716   +0.46    0.00    +0.08   253      n/a   n/a          r03
7    global route   56,716   +0.61    0.00    +0.10   189      n/a   1,561,596    r03
8    global route   57,406   -0.09    n/a     +0.02   2,183    n/a   1,596,001    r03
9    global route   57,406   n/a      n/a     +0.08   1,406    n/a   n/a          r03
10   global route   57,434   n/a      n/a     -0.005  9,448    n/a   1,576,850    r03
11   global route   57,434   +0.57    0.00    +0.07   786      n/a   1,585,552    r03
12   global route   57,434   +0.44    0.00    +0.10   175      n/a   1,589,162    r03
13   global route   57,434   +0.11    0.00    +0.10   19       n/a   1,585,702    r03
14   routed         57,768   +0.49    0.00    -0.01   21       0     1,600,167    r04
15   routed         57,571   +0.43    0.00    +0.07   457      0     1,604,538    r04
16   routed         58,078   +0.32    0.00    +0.05   1,735    0     1,588,814    r04
17   routed         58,078   +0.15    0.00    +0.04   1,866    0     1,582,952    r02
18   routed         58,078   +0.39    0.00    +0.05   1,854    0     1,590,852    r04
19   routed         58,078   +0.12    0.00    +0.05   458      0     1,594,381    r04
20   routed         58,078   +0.01    0.00    +0.05   651      0     1,591,474    r05
21   routed         58,078   +0.12    0.00    +0.05   458      0     1,594,381    r05
22   signed off     57,353   +0.31    0.00    +0.07   68       0     1,594,200    r06
23   signed off     57,353   +0.31    0.00    +0.07   68       0     1,594,200    r07
24   B, signed off  57,353   +0.08    0.00    +0.07   1,001    0     1,594,290    r08
25   A and B,       57,353   +0.31,   0.00    +0.07   68,      0     1,594,200,   r09
     release                 +0.08                    1,001          1,594,290
26   A and B,       57,353   +0.07    0.00    +0.05   98       0     n/a          r11
     routed
27   A and B,       57,353   +0.42,   0.00    +0.04   98       0     1,602,966,   r11
     signed off              +0.28                                   1,602,995
     but DRC
28   record of 27   57,353   +0.39,   0.00    +0.04   98       0     1,602,966,   r11
                             +0.37                                   1,602,995
29   A and B,       57,353   +0.39,   0.00    +0.04   98       0     1,602,966,   r11
     release 1.1             +0.37                                   1,602,995
30   A and B, 1.2   57,353   +0.42,   0.00    +0.04   n/a      0     1,602,966,   r12
     ECO routed              +0.28                                   1,602,995
31   A and B, 1.2   57,801   +0.39,   0.00    +0.04   n/a      0     1,602,966,   r12
     signed off              +0.31                                   1,602,995
     but gatesim
32   A and B,       57,801   +0.39,   0.00    +0.04   n/a      0     1,602,966,   r12
     release 1.2             +0.31                                   1,602,995
33   placement      58,260   n/a      n/a     n/a     n/a      n/a   n/a          r13
34   global route   59,567   -0.53    -0.53   +0.10   803      n/a   n/a          r13
35   routed, B pins 58,260   +0.11    0.00    +0.04   341      0     n/a          r13
36   routed         59,567   +0.12    0.00    +0.04   108      0     n/a          r13
37   B, routed      59,567   +0.28    0.00    +0.03   as 36    0     n/a          r13
38   A and B,       59,567   +0.18,   0.00    +0.04   266      0     n/a          r13
     routed                  +0.28
39   A and B,       59,567   +0.15,   0.00    +0.05   152      0     n/a          r13
     routed                  +0.27
40   record of 39   59,557   +0.16,   0.00    +0.05   152      0     1,650,124,   r14
                             +0.26                                   1,653,334
41   release, out   59,557   n/a      n/a     n/a     152      n/a   n/a          r14
     of memory
42   A and B,       59,557   +0.16,   0.00    +0.05   152      0     1,650,124,   r14
     release 2.0             +0.26                                   1,653,334
43   final          57,545   +0.13    0.00    +0.04   212      n/a   1,610,522    r15
44   final          57,016   +0.20    0.00    +0.05   1,388    n/a   1,622,301    r15
45   final          57,016   +0.19    0.00    +0.04   1,662    n/a   1,617,969    r15
46   final          57,016   +0.22    0.00    +0.05   1,854    n/a   1,610,079    r15
47   final          57,016   +0.15    0.00    +0.05   1,992    n/a   1,588,957    r15
48   global route   57,016   +0.08    0.00    +0.07   1,727    n/a   n/a          r15
49   global route   57,016   +0.44    0.00    n/a     1,807    n/a   n/a          r15
50   global route   57,016   -0.12    -1.62   n/a     1,191    n/a   n/a          r15
51   final          56,793   +0.14    0.00    +0.05   1,744    n/a   1,596,411    r15
52   final          56,793   +0.12    0.00    +0.03   1,843    n/a   1,608,375    r15
53   global route   56,793   +0.33    0.00    +0.06   64       n/a   n/a          r15
54   global route   56,793   +0.33    0.00    +0.06   30       n/a   n/a          r15
55   global route   56,793   +0.34    0.00    +0.06   4        n/a   n/a          r15
56   global route   56,793   +0.37    0.00    +0.06   1        n/a   n/a          r15
57   global route   56,793   +0.35    0.00    +0.06   1        n/a   n/a          r15
58   global route   56,793   +0.34    0.00    +0.06   1        n/a   n/a          r15
59   global route   56,793   +0.34    0.00    +0.06   1        n/a   n/a          r15
61   final, A       56,793   +0.14    0.00    +0.04   1        n/a   1,606,214    r15
62   final, A       56,793   +0.12    0.00    +0.03   1        n/a   1,598,378    r15
63   global route   56,793   +0.41    0.00    +0.06   1        n/a   1,627,744    r15
64   A and B        56,793   +0.12,   0.00    +0.03   1        n/a   1,598,378    r15
                             +0.31
66   sign-off, A, B 56,793   +0.126,  0.00    +0.032  1        PASS  1,598,378    r16
                             +0.303
67   release, A, B  56,793   +0.126,  0.00    +0.032  1        PASS  1,598,378    r16
                             +0.303
68   rebuild, A, B  56,793   +0.12,   0.00    +0.03   1        n/a   1,598,378    r17
                             +0.31
69   slack, A, B    56,793   +0.126,  0.00    +0.032  1        n/a   1,598,378    r17
                             +0.303
70   extra DRC,     56,793   n/a      n/a     n/a     1        PASS  1,598,378    r17
     A, B
71   recovery at    56,793   +0.125   0.00    +0.031  1        n/a   1,598,151    r17
     0.340 ns
72   rebuild of     56,793   +0.12    0.00    +0.03   1        n/a   1,598,378    r18
     2.1, A, B
73   final, A, B    58,648   +0.13    0.00    +0.03   2        n/a   1,608,645    r18
74   final, A       59,011   -0.25    -14.95  +0.07   n/a      n/a   1,638,548    r18
75   final, A, B    58,441   +0.14    0.00    +0.04   5        n/a   1,602,845    r18
76   sign-off, A, B 58,431   +0.129,  0.00    +0.042  5        n/a   1,602,845    r18
                             +0.247
77   release, A, B  58,431   +0.129,  0.00    +0.042  5        PASS  1,602,845    r18
                             +0.247
78   rebuild, A, B  58,441   +0.247   0.00    +0.034  5        n/a   1,605,245    r19
     B sign-off
79   B, margin in   58,441   +0.247   0.00    +0.034  n/a      n/a   1,605,299    r19
     routed repair
80   B, margin      58,441   +0.275   0.00    +0.038  n/a      n/a   1,605,301    r19
     pass
81   final, A, B,   58,213   +0.14    0.00    +0.04   5        n/a   1,598,686    r20
     copy promise
82   final, A, top  57,527   -0.20    -11.04  +0.04   2        n/a   n/a          r20
     copy lines
83   final, A, B,   57,527   +0.155   0.00    +0.031  1        n/a   1,587,742    r20
     SRAM clock
84   sign-off, A, B 57,517   +0.109,  0.00    +0.037  1        PASS  1,587,742    r20
                             +0.208
85   record, A, B   57,517   +0.109,  0.00    +0.037  1        n/a   1,587,742    r20
                             +0.208
86   coverage,      57,517   n/a      n/a     n/a     n/a      n/a   n/a          r20
     mutants
87   extra DRC, A,  n/a      n/a      n/a     n/a     n/a      PASS  n/a          r20
     B
88   release, A, B  57,517   +0.109,  0.00    +0.037  1        PASS  1,587,742    r20
                             +0.208
89   final, A,      58,463   +0.123   0.00    +0.036  38       n/a   1,610,405    r21
     release 2.3
90   final, A       58,797   +0.118   0.00    +0.053  8        n/a   1,611,165    r21
91   final, A, pick 58,879   +0.221   0.00    n/a     n/a      n/a   1,640,885    r21
     mask register
92   final, A, not  58,331   +0.152   0.00    +0.058  1        n/a   1,621,698    r21
     kept
93   final, A, B    58,680   +0.141   0.00    +0.039  4        n/a   1,611,035    r21
94   record, A, B   58,670   +0.141,  0.00    +0.037  4        PASS  1,611,035    r21
                             +0.187
95   final, A, tree 58,680   +0.113   0.00    +0.031  5        n/a   1,609,547    r21
     cells
96   final, A, tree 58,680   +0.113   0.00    +0.031  5        n/a   1,609,547    r21
     skew bound
97   final run,     58,670   +0.141,  0.00    +0.037  4        PASS  1,611,035    r21
     A, B                    +0.187
==== ============== ======== ======== ======= ======= ======== ===== ============ =======

Runs 33 to 39 close release 2.0 at 8.0 ns. Their setup and hold are the
flow's, on sign-off's parasitics once routed, and their cells those of
synthesis at 8.0 ns, with the ten SRAMs counted. Runs 40 to 42 give
sign-off's figures of run 39's layouts, which they rebuilt byte for byte,
and sign-off's cell count, without the SRAMs. Run 35 placed the release 1.2 RTL without the memory
link's receive enables, and runs 34, 36 and 37 had a core sized from their
own cell area, which was then fixed at release 1.x's.

Runs 30 to 32 are the metal-only ECO of release 1.2 on the 1.1 layouts of
runs 27 to 29. Their cells are those of the synthesized patched RTL, while
the layouts keep the cells of release 1.1, and their setup slack is the
flow's in run 30 and sign-off's in runs 31 and 32.

Runs 24 and 25 include revision B, the ECO on revision A's routed database.
Its overflow is that of the incremental global route of the 190 moved nets,
which detailed routing cleared. Cells are those of the synthesized netlist, which changed between runs
while the RTL was being finished. From run 16 on, every data port has a
buffer, and the reset bounds of the constraints were widened, so that
the reset inputs no longer miss. Run 1 was timed on placement estimates
before the clock tree, so its hold is not given. Run 2 met hold only by
padding every crossing between the clocks (r02). Run 3 compared ways of
clocking the SRAMs and repaired nothing. Where a run's log was not kept,
or a figure was read only with the reset bound mixed in, it is given as
n/a.

From run 26 on, setup and hold are the flow's own figures on sign-off's
parasitics (runs 26 and 27) or sign-off's (runs 28 and 29), and the overflow
is that of revision A's global route. Runs 27 to 29 share one layout of each
revision, and run 26 differs from them in detailed routing, the ECO and the
names of the spare tie nets.

Runs 78 to 80 give revision B's slack and area from sign-off, and the cells
after synthesis from the flow.

2 Run times
===========

The steps of the release runs of release 1.0 (run 25) and release 1.1 (run
29) took the wall times below, read from the step stamps of their make logs
and the times of their stage logs. The layout and view steps ran at four
threads. Run 29 shared the machine with the kit's extra DRC rules of run 27,
and release 1.1 adds three placements to find the spare clusters' places.

============================================== ============ ============
Step                                           Run 25       Run 29
============================================== ============ ============
Synthesis to revision A's GDS                  4 min 4 s    10 min 13 s
Revision A clock, floorplan and scan checks    35 s         about 1 min
ECO: pins, repair, fill and routing            1 min 17 s   1 min 54 s
Revision B GDS, clock and change checks,       about 1 min  about 1 min
floorplan and scan checks
Views of both revisions, with their checks     about 2 min  3 min 53 s
Sign-off runs of both revisions, side by side  79 min 52 s  70 min 21 s  
============================================== ============ ============

Earlier, a whole ``make route clock gds picture`` from changed RTL took 5 to
6 minutes, and the sign-off of slack and electrical limits alone 6 minutes.
The kit's extra DRC rules took 9,048 s and 8,982 s on the two revisions,
side by side, sharing the machine with other runs.

The steps of release 2.0's release run, run 42, are timed in record r14,
section 7.
