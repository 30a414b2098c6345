# =============================================================================
# scu_r21_revb.limits.toml  Area and energy goals of release 2.1, revision B
# =============================================================================
# Revision B of release 2.1 is revision A's goals plus what its ECO adds at
# 125 MHz, measured in release 2.0: 0.103 mW and 3,210 um2. Its configuration
# includes this file beside scu_125.limits.toml and its own port budgets.

kind  = "block"
kit   = "ihp-sg13g2"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "power_mw"                # at the workload of release 2.0's power run, 8.0 ns
max    = 49.3                      # revision A's 49.2 mW plus the ECO's 0.103 mW

[[goal]]
figure = "cell_area_um2"           # standard cells, spare cells included, fill excluded
max    = 1606200                   # revision A's 1,603,000 um2 plus the ECO's 3,210 um2
