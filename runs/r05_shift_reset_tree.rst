=============================================================================
r05 Reset tree against the shift constraints
=============================================================================

1 Run
=====

Sign-off of run 19 passed every functional check of slack, and the
electrical check once every port had its buffer. It failed recovery in
scan shift at the slow corner:

::

    fail recovery/shift/slow_1p08V_125C: -2.1864 ns (at least 0), rst_core_n to
    u_local1.write_pointer[0]$_DFFE_PP0P_/RESET_B; 9162 of 12012 endpoints miss

2 Cause
=======

In shift, ``test_mode`` bypasses the reset synchronizers, so ``rst_core_n``
reaches every flip-flop of clk_core through the multiplexer of its
synchronizer and the reset tree behind it, within the shift bound of 24 ns
from an input delay of 16 ns. The flow had timed and repaired the
functional mode only, where that tree starts at the synchronizer and has
over a nanosecond to spare. Repair there had left it as a string of about
fifty slew buffers in series, 7.6 ns from the port to the last reset pin:

::

    16.0000   18.2466 ^ input external delay
              18.3519 ^ input36172/X (sg13g2_buf_1)
              19.8512 ^ _048313_/X (sg13g2_mux2_2)
              ...
              25.8934 ^ u_local1.write_pointer[0]$_DFFE_PP0P_/RESET_B
    24.0000   24.0000   max_delay

3 Fix
=====

A stage of its own (``flow/shift_repair.tcl``) loads the clock tree's
checkpoint with the shift constraints alone and repairs setup and
recovery before global routing, which repairs the functional mode again.
On the checkpoint of run 19 it took about 35 s.

=================================== ============ ============
Figure (shift, slow corner)         Before       After
=================================== ============ ============
Worst recovery or setup slack       -2.929 ns    +1.231 ns
Total negative slack                -15,099 ns   0
Endpoints that miss                 10,403       0
Buffers removed, added              n/a          2,505, 840
Cells sized up, down                n/a          4,322, 0
=================================== ============ ============

The figures are on placement estimates, with both corners loaded.

The first form of the stage repaired without limits. Because the shift
constraints are far looser than the functional ones, it also sized down
5,349 cells on paths that shift does not care about, and the functional
setup slack after routing fell from +0.121 to +0.008 ns (run 20). The
stage now repairs only when shift misses, and then sizes no cell down and
swaps no pins. Restricting it further to the failing paths alone
(``-few_cells``) left the reset tree as it was (-3.013 ns).

In the meantime the shift bound on the reset ports was widened to one
shift period less setup uncertainty (39.74 ns). With it, shift meets its
constraints by 12.8 ns before any repair, and the stage changes nothing
(run 21). It stays in the flow to catch a shift miss that functional
repair cannot see.

4 Result
========

Sign-off of run 21 with the present constraints passed every slack check
(39 of 39) and the electrical check. The table gives its figures.

=========================== ============ ============
Figure                      Slow corner  Fast corner
=========================== ============ ============
Functional setup            +0.201 ns    +3.327 ns
Functional hold             +0.254 ns    +0.074 ns
Shift setup                 +20.542 ns   +22.542 ns
Shift recovery              +13.554 ns   +19.590 ns
Shift hold                  +0.254 ns    +0.074 ns
=========================== ============ ============

The reset tree itself is still the chain of slew buffers that functional
repair left, about 6 ns from the multiplexer to the last reset pin at the
slow corner. It now meets its bound with room, but a tree built for the
reset fanout would be faster and was not tried.
