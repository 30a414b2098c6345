# =============================================================================
# scu_r21.limits.toml       Area and energy goals of release 2.1
# =============================================================================
# Release 2.1 is the 125 MHz grade at release 1.2's area and energy. Its
# revision A configuration includes this file beside scu_125.limits.toml,
# which holds the clocks, budgets and every other target of the 125 MHz
# grade. Revision B has its own goals in scu_r21_revb.limits.toml.

kind  = "block"
kit   = "ihp-sg13g2"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"                # at the workload of release 2.0's power run, 8.0 ns
max    = 49.2                      # release 1.2's 1,013 nJ per workload at 125 MHz: 45.28 mW x 125 / 115

[[goal]]
figure = "cell_area_um2"           # standard cells, spare cells included, fill excluded
max    = 1603000                   # release 1.2's 1,602,966 um2, rounded up by 34 um2
