=============================================================================
r10  Flow slack against sign-off slack, releases 1.0 and 1.1
=============================================================================

1 Runs
======

The flow's slack on the 20 worst setup endpoints at the slow corner and the
20 worst hold endpoints at the fast corner, port paths included, was set
against sign-off's on the same endpoints, for both revisions. Before is
release 1.0: the routed databases of run 25, timed as the flow of release
1.0 timed its last stage (its own extraction at nominal capacitance, the
kit's later cell views, both corners in one session, the constraints read
before extraction), against the sign-off of run 25. After is release 1.1:
the routed databases of runs 27 to 29, timed by ``make correlation`` as the
flow now times its last stage and the ECO, against the sign-off of run 29.
The sign-off of run 27, on the same layouts, gave the same slack on every
listed endpoint. A positive gap means that the flow reads more slack than
sign-off.

The ranges of the gap and the means of its size, in ns, are listed below.

======== =========== ================ ============ ================ ===========
Revision Endpoints   Before, range    Before, mean After, range     After, mean
======== =========== ================ ============ ================ ===========
A        Setup, slow -0.085 to -0.017 0.062        -0.010 to +0.035 0.027
A        Hold, fast  -0.023 to +0.019 0.012        -0.005 to +0.003 0.002
B        Setup, slow +0.097 to +0.337 0.217        -0.179 to +0.034 0.029
B        Hold, fast  -0.023 to +0.019 0.013        -0.005 to +0.003 0.002
======== =========== ================ ============ ================ ===========

The gaps shrank from up to +0.337 ns to within 0.035 ns on every
register endpoint. Setup still misses the bound of 0.03 ns by a few
picoseconds on revision A's directory write-data registers (up to +0.035
ns), and revision B's memory link outputs read up to 0.179 ns worse in the
flow than at sign-off. That last gap comes from the timers themselves: for an
output whose budget counts from a reference pin, the layout tool takes the
pin as a capture clock, with its early arrival and reconvergence credit,
where sign-off takes its late arrival. Timing sign-off's own SPEF in the
layout tool gave the same difference on these outputs and agreed within
1 ps on every other endpoint. The margins were set from these gaps
(specification, section 16.6): the routed setup margin is 0.10 ns, above
0.035 + 0.05 ns, and the ECO's setup margin 0.25 ns, above 0.179 + 0.05 ns.
Hold agrees within 0.005 ns, so both hold margins stay at 0.03 ns.

2 Causes
========

Four differences made up the release 1.0 gap. Sign-off reads the
platform's cell views, which are up to 0.28 ns faster on this block's worst
paths than the kit's later views that the flow read. It extracts with the
technology LEF's via resistances, where the platform's RC script leaves a
tenth of them in every checkpoint. It takes one nominal extraction and scales
its capacitance by 1.12 at the slow corner and 0.88 at the fast one. And it
reads the constraints once the parasitics are in, so that the register
whose arrival sets the port budgets is chosen on extracted wires. The flow now
does all four, and extracts with the layout tool's earlier extractor, whose
capacitance agrees with sign-off's to a median of 0.04% a net.

3 Revision A, before
====================

Setup slack at the slow corner on the 20 worst endpoints, in ns:

======================================== ======== ======== =======
Endpoint                                 Sign-off     Flow     Gap
======================================== ======== ======== =======
``u_bridge1.breq_wb_ready$_DFF_PP0_/D``     0.312    0.241  -0.071
``u_bridge0.cand_addr[25]$_DFF_PP0_/D``     0.316    0.289  -0.028
``u_bridge0.eng_addr[25]$_DFF_PP0_/D``      0.322    0.305  -0.017
``u_bridge1.gq_buf_line[1]$_DFF_PP0_/D``    0.350    0.300  -0.050
``u_bridge0.cand_addr[26]$_DFF_PP0_/D``     0.362    0.320  -0.041
``u_bridge1.gq_addr[1]$_DFF_PP0_/D``        0.366    0.287  -0.079
``u_bridge1.gq_op[1]$_DFF_PP0_/D``          0.366    0.281  -0.085
``u_bridge0.eng_addr[26]$_DFF_PP0_/D``      0.367    0.337  -0.030
``u_bridge1.gq_addr[2]$_DFF_PP0_/D``        0.371    0.289  -0.082
``u_bridge1.gq_addr[10]$_DFF_PP0_/D``       0.379    0.312  -0.067
``u_bridge0.cand_addr[24]$_DFF_PP0_/D``     0.386    0.347  -0.039
``u_bridge1.gq_addr[11]$_DFF_PP0_/D``       0.391    0.310  -0.080
``u_bridge0.eng_addr[24]$_DFF_PP0_/D``      0.391    0.363  -0.028
``u_bridge1.gq_id[1]$_DFF_PP0_/D``          0.393    0.311  -0.082
``u_bridge1.gq_addr[17]$_DFF_PP0_/D``       0.397    0.319  -0.078
``u_bridge1.gq_addr[7]$_DFF_PP0_/D``        0.399    0.328  -0.071
``u_bridge1.gq_addr[0]$_DFF_PP0_/D``        0.401    0.321  -0.080
``u_bridge1.gq_addr[18]$_DFF_PP0_/D``       0.401    0.322  -0.078
``u_bridge1.gq_core[1]$_DFF_PP0_/D``        0.402    0.322  -0.080
``u_bridge1.gq_addr[21]$_DFF_PP0_/D``       0.402    0.321  -0.081
======================================== ======== ======== =======

Hold slack at the fast corner on the 20 worst endpoints, in ns:

====================================================== ======== ======== =======
Endpoint                                               Sign-off     Flow     Gap
====================================================== ======== ======== =======
``u_directory.u_bank0_way23.u_macro/A_DIN[38]``           0.074    0.076  +0.003
``u_directory.u_bank1_way23.u_macro/A_DIN[38]``           0.074    0.085  +0.011
``u_directory.u_bank0_way23.u_macro/A_DIN[28]``           0.075    0.078  +0.003
``u_directory.u_bank1_way01.u_macro/A_DIN[28]``           0.083    0.093  +0.010
``u_directory.u_bank1_way23.u_macro/A_DIN[42]``           0.085    0.095  +0.010
``u_bridge1.u_wb_lo.g_w32.u_sram/A_DIN[31]``              0.086    0.104  +0.019
``u_directory.u_bank0_way01.u_macro/A_DIN[28]``           0.094    0.102  +0.008
``u_directory.u_bank0_way23.u_macro/A_DIN[37]``           0.099    0.104  +0.005
``u_bridge0.g_line_addr[46].addr_q[9]$_DFF_PP0_/SCD``     0.099    0.095  -0.004
``u_bridge0.g_line_addr[46].addr_q[26]$_DFF_PP0_/SCD``    0.100    0.094  -0.006
``u_port5.u_wd.out_data[61]$_DFF_PP0_/SCD``               0.100    0.078  -0.022
``u_port5.u_wd.out_data[21]$_DFF_PP0_/SCD``               0.101    0.079  -0.022
``u_directory.u_bank1_way01.u_macro/A_ADDR[8]``           0.102    0.088  -0.014
``u_port5.u_wd.out_data[65]$_DFF_PP0_/SCD``               0.102    0.081  -0.021
``u_port5.u_wd.out_data[42]$_DFF_PP0_/SCD``               0.103    0.081  -0.021
``u_directory.u_bank1_way01.u_macro/A_ADDR[3]``           0.103    0.093  -0.010
``u_directory.u_bank0_way01.u_macro/A_DIN[34]``           0.105    0.091  -0.014
``u_bridge0.g_line_addr[46].addr_q[20]$_DFF_PP0_/SCD``    0.105    0.098  -0.008
``u_port5.u_wd.out_data[63]$_DFF_PP0_/SCD``               0.106    0.083  -0.023
``u_bridge1.g_line_addr[15].core_q[1]$_DFF_PP0_/SCD``     0.106    0.114  +0.009
====================================================== ======== ======== =======

4 Revision A, after
===================

Setup slack at the slow corner on the 20 worst endpoints, in ns:

=============================================== ======== ======== =======
Endpoint                                        Sign-off     Flow     Gap
=============================================== ======== ======== =======
``u_directory.port_din01[0]$_DFF_P_/D``            0.394    0.416  +0.022
``u_directory.port_din01[49]$_DFF_P_/D``           0.436    0.465  +0.029
``u_directory.port_din23[49]$_DFF_P_/D``           0.438    0.473  +0.035
``u_directory.port_din01[1]$_DFF_P_/D``            0.442    0.461  +0.019
``u_directory.port_din23[31]$_DFF_P_/D``           0.447    0.475  +0.027
``u_directory.port_din01[2]$_DFF_P_/D``            0.463    0.498  +0.035
``u_directory.port_din01[50]$_DFF_P_/D``           0.472    0.507  +0.035
``u_directory.port_din23[57]$_DFF_P_/D``           0.476    0.502  +0.025
``u_directory.port_din23[58]$_DFF_P_/D``           0.481    0.505  +0.024
``u_directory.port_din01[54]$_DFF_P_/D``           0.487    0.514  +0.027
``u_directory.port_din23[59]$_DFF_P_/D``           0.502    0.528  +0.026
``u_directory.port_din23[48]$_DFF_P_/D``           0.507    0.530  +0.023
``u_directory.port_din23[0]$_DFF_P_/D``            0.507    0.534  +0.027
``u_directory.port_din23[50]$_DFF_P_/D``           0.518    0.548  +0.029
``u_directory.port_din23[32]$_DFF_P_/D``           0.520    0.547  +0.027
``u_directory.port_din01[55]$_DFF_P_/D``           0.525    0.558  +0.032
``u_directory.port_din23[53]$_DFF_P_/D``           0.527    0.552  +0.025
``u_directory.port_din23[56]$_DFF_P_/D``           0.529    0.559  +0.030
``u_directory.port_din23[45]$_DFF_P_/D``           0.531    0.566  +0.035
``u_mem_link.g_queue[1].u_cg_slot.u_cell/GATE``    0.533    0.523  -0.010
=============================================== ======== ======== =======

Hold slack at the fast corner on the 20 worst endpoints, in ns:

========================================================= ======== ======== =======
Endpoint                                                  Sign-off     Flow     Gap
========================================================= ======== ======== =======
``u_directory.u_bank1_way01.u_macro/A_DIN[30]``              0.042    0.041  -0.002
``u_directory.u_bank1_way23.u_macro/A_DIN[41]``              0.060    0.059  -0.002
``u_directory.u_bank1_way23.u_macro/A_DIN[31]``              0.064    0.064  -0.000
``u_directory.u_bank0_way23.u_macro/A_DIN[41]``              0.066    0.067  +0.001
``u_directory.u_bank1_way01.u_macro/A_DIN[42]``              0.072    0.068  -0.004
``u_directory.u_bank1_way01.u_macro/A_ADDR[4]``              0.074    0.071  -0.003
``u_directory.u_bank1_way23.u_macro/A_DIN[16]``              0.076    0.078  +0.003
``u_directory.u_bank1_way01.u_macro/A_DIN[29]``              0.077    0.073  -0.004
``u_directory.u_bank1_way01.u_macro/A_DIN[34]``              0.077    0.075  -0.002
``u_directory.u_bank1_way23.u_macro/A_DIN[48]``              0.078    0.075  -0.003
``u_directory.u_bank1_way01.u_macro/A_ADDR[8]``              0.081    0.078  -0.003
``u_inflight.g_entry[5].u_state.copy_a[4]$_DFF_PP0_/SCD``    0.089    0.090  +0.001
``u_directory.u_bank1_way01.u_macro/A_DIN[26]``              0.090    0.084  -0.005
``u_directory.u_bank1_way01.u_macro/A_DIN[2]``               0.092    0.091  -0.001
``u_directory.u_bank1_way01.u_macro/A_DIN[8]``               0.093    0.091  -0.002
``u_bridge0.u_wb_lo.g_w32.u_sram/A_DIN[27]``                 0.093    0.093  +0.000
``u_mem_link.g_rx[3].data_q[46]$_DFF_P_/SCD``                0.094    0.091  -0.002
``u_bridge0.u_wb_ecc.g_w16.u_sram/B_ADDR[0]``                0.094    0.095  +0.001
``u_global.queue_entry[1][0][3]$_DFFE_PP0P_/SCD``            0.094    0.094  -0.000
``u_mem_link.g_rx[5].data_q[51]$_DFF_P_/SCD``                0.098    0.096  -0.001
========================================================= ======== ======== =======

5 Revision B, before
====================

Setup slack at the slow corner on the 20 worst endpoints, in ns:

=========================================== ======== ======== =======
Endpoint                                    Sign-off     Flow     Gap
=========================================== ======== ======== =======
``mem_wd_data[24]``                            0.079    0.247  +0.168
``mem_wd_data[36]``                            0.089    0.221  +0.132
``mem_wd_last``                                0.138    0.240  +0.102
``u_mem_link.g_rx[3].data_q[44]$_DFF_P_/D``    0.147    0.441  +0.294
``u_mem_link.g_rx[7].data_q[44]$_DFF_P_/D``    0.156    0.450  +0.294
``u_mem_link.g_rx[6].data_q[44]$_DFF_P_/D``    0.183    0.480  +0.298
``mem_wd_data[8]``                             0.185    0.303  +0.118
``mem_wd_data[39]``                            0.191    0.325  +0.134
``mem_wd_data[0]``                             0.197    0.344  +0.147
``mem_wd_data[52]``                            0.197    0.315  +0.118
``mem_wd_valid``                               0.198    0.294  +0.097
``u_mem_link.g_rx[2].data_q[44]$_DFF_P_/D``    0.202    0.498  +0.296
``mem_wd_data[40]``                            0.216    0.386  +0.170
``u_mem_link.g_rx[4].data_q[44]$_DFF_P_/D``    0.219    0.502  +0.283
``u_mem_link.g_rx[7].data_q[30]$_DFF_P_/D``    0.242    0.548  +0.306
``u_mem_link.g_rx[5].data_q[30]$_DFF_P_/D``    0.248    0.551  +0.303
``mem_wd_data[10]``                            0.250    0.374  +0.124
``u_mem_link.g_rx[2].data_q[46]$_DFF_P_/D``    0.254    0.590  +0.337
``u_mem_link.g_rx[0].data_q[44]$_DFF_P_/D``    0.257    0.542  +0.285
``u_mem_link.g_rx[7].data_q[46]$_DFF_P_/D``    0.275    0.608  +0.333
=========================================== ======== ======== =======

Hold slack at the fast corner on the 20 worst endpoints, in ns:

====================================================== ======== ======== =======
Endpoint                                               Sign-off     Flow     Gap
====================================================== ======== ======== =======
``u_directory.u_bank0_way23.u_macro/A_DIN[28]``           0.073    0.077  +0.003
``u_directory.u_bank1_way23.u_macro/A_DIN[38]``           0.081    0.092  +0.011
``u_directory.u_bank0_way23.u_macro/A_DIN[38]``           0.082    0.083  +0.000
``u_directory.u_bank1_way01.u_macro/A_DIN[28]``           0.083    0.093  +0.010
``u_bridge1.u_wb_lo.g_w32.u_sram/A_DIN[31]``              0.085    0.104  +0.019
``u_directory.u_bank0_way01.u_macro/A_DIN[28]``           0.093    0.101  +0.008
``u_bridge0.g_line_addr[46].addr_q[9]$_DFF_PP0_/SCD``     0.099    0.095  -0.004
``u_bridge0.g_line_addr[46].addr_q[26]$_DFF_PP0_/SCD``    0.100    0.094  -0.006
``u_port5.u_wd.out_data[61]$_DFF_PP0_/SCD``               0.100    0.078  -0.022
``u_port5.u_wd.out_data[21]$_DFF_PP0_/SCD``               0.101    0.079  -0.022
``u_directory.u_bank1_way01.u_macro/A_ADDR[8]``           0.102    0.088  -0.014
``u_port5.u_wd.out_data[65]$_DFF_PP0_/SCD``               0.102    0.081  -0.021
``u_port5.u_wd.out_data[42]$_DFF_PP0_/SCD``               0.103    0.081  -0.021
``u_directory.u_bank1_way01.u_macro/A_ADDR[3]``           0.103    0.093  -0.010
``u_directory.u_bank1_way23.u_macro/A_DIN[42]``           0.103    0.116  +0.012
``u_directory.u_bank0_way01.u_macro/A_DIN[34]``           0.104    0.090  -0.014
``u_directory.u_bank0_way23.u_macro/A_DIN[23]``           0.104    0.121  +0.017
``u_bridge0.g_line_addr[46].addr_q[20]$_DFF_PP0_/SCD``    0.105    0.098  -0.008
``u_port5.u_wd.out_data[63]$_DFF_PP0_/SCD``               0.106    0.083  -0.023
``u_bridge1.g_line_addr[15].core_q[1]$_DFF_PP0_/SCD``     0.106    0.114  +0.008
====================================================== ======== ======== =======

6 Revision B, after
===================

Setup slack at the slow corner on the 20 worst endpoints, in ns:

============================================ ======== ======== =======
Endpoint                                     Sign-off     Flow     Gap
============================================ ======== ======== =======
``u_mem_link.g_rx[0].data_q[6]$_DFF_P_/D``      0.371    0.379  +0.008
``u_mem_link.g_rx[1].data_q[6]$_DFF_P_/D``      0.380    0.388  +0.008
``u_mem_link.g_rx[0].data_q[34]$_DFF_P_/D``     0.382    0.387  +0.006
``u_mem_link.g_rx[3].u_cg_slot.u_cell/GATE``    0.385    0.410  +0.026
``u_mem_link.g_rx[4].data_q[6]$_DFF_P_/D``      0.387    0.398  +0.011
``u_mem_link.g_rx[1].data_q[34]$_DFF_P_/D``     0.390    0.398  +0.007
``u_directory.port_din01[0]$_DFF_P_/D``         0.394    0.416  +0.022
``u_mem_link.g_rx[3].data_q[34]$_DFF_P_/D``     0.395    0.401  +0.006
``u_mem_link.g_rx[6].data_q[6]$_DFF_P_/D``      0.397    0.407  +0.010
``u_mem_link.g_rx[5].data_q[34]$_DFF_P_/D``     0.417    0.419  +0.002
``u_directory.port_din01[49]$_DFF_P_/D``        0.436    0.465  +0.029
``u_mem_link.g_rx[7].data_q[6]$_DFF_P_/D``      0.436    0.444  +0.008
``u_directory.port_din23[49]$_DFF_P_/D``        0.438    0.472  +0.034
``u_mem_link.g_rx[5].data_q[6]$_DFF_P_/D``      0.438    0.443  +0.005
``u_directory.port_din01[1]$_DFF_P_/D``         0.442    0.461  +0.019
``u_directory.port_din23[31]$_DFF_P_/D``        0.447    0.475  +0.027
``u_mem_link.rx_count[3]$_DFF_PP0_/D``          0.452    0.449  -0.003
``mem_wd_data[62]``                             0.461    0.282  -0.179
``u_mem_link.g_rx[4].data_q[34]$_DFF_P_/D``     0.461    0.468  +0.007
``mem_wd_data[58]``                             0.461    0.306  -0.154
============================================ ======== ======== =======

Hold slack at the fast corner on the 20 worst endpoints, in ns:

========================================================= ======== ======== =======
Endpoint                                                  Sign-off     Flow     Gap
========================================================= ======== ======== =======
``u_directory.u_bank1_way01.u_macro/A_DIN[30]``              0.042    0.041  -0.002
``u_directory.u_bank1_way23.u_macro/A_DIN[31]``              0.065    0.065  -0.000
``u_directory.u_bank1_way23.u_macro/A_DIN[41]``              0.068    0.065  -0.002
``u_directory.u_bank1_way01.u_macro/A_ADDR[4]``              0.074    0.071  -0.003
``u_directory.u_bank1_way23.u_macro/A_DIN[16]``              0.076    0.078  +0.003
``u_directory.u_bank1_way01.u_macro/A_DIN[29]``              0.077    0.073  -0.004
``u_directory.u_bank0_way23.u_macro/A_DIN[41]``              0.079    0.079  -0.000
``u_directory.u_bank1_way01.u_macro/A_DIN[42]``              0.080    0.076  -0.004
``u_directory.u_bank1_way01.u_macro/A_ADDR[8]``              0.085    0.082  -0.003
``u_inflight.g_entry[5].u_state.copy_a[4]$_DFF_PP0_/SCD``    0.089    0.090  +0.001
``u_directory.u_bank1_way01.u_macro/A_DIN[26]``              0.091    0.086  -0.005
``u_directory.u_bank1_way01.u_macro/A_DIN[2]``               0.092    0.091  -0.001
``u_directory.u_bank1_way01.u_macro/A_DIN[8]``               0.093    0.091  -0.002
``u_bridge0.u_wb_lo.g_w32.u_sram/A_DIN[27]``                 0.093    0.093  +0.000
``u_bridge0.u_wb_ecc.g_w16.u_sram/B_ADDR[0]``                0.094    0.095  +0.001
``u_mem_link.g_rx[3].data_q[46]$_DFF_P_/SCD``                0.094    0.092  -0.002
``u_global.queue_entry[1][0][3]$_DFFE_PP0P_/SCD``            0.094    0.094  -0.000
``u_directory.u_bank1_way01.u_macro/A_DIN[34]``              0.098    0.096  -0.001
``u_mem_link.g_rx[5].data_q[51]$_DFF_P_/SCD``                0.098    0.097  -0.001
``u_bridge0.u_wb_hi.g_w32.u_sram/A_DIN[19]``                 0.098    0.099  +0.001
========================================================= ======== ======== =======

7 Not checked
=============

Only the functional mode was compared, since shift has over 13 ns of setup
slack. The typical corner was not compared. The gap was measured on the
release layouts after the ECO, not on the intermediate checkpoints.
