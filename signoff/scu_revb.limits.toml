# =============================================================================
# scu_revb.limits.toml      Revision B port budgets
# =============================================================================
# Revision B moves the memory controller north. Its core ports get 50% of the
# clk_core period and its memory link 55%, in functional mode. Every other
# limit is revision A's, from the locked limits that follow this file; these
# entries come first, so they are the ones that bind.

[[timing.port]]
name      = ["core*"]         # eight L1 data controllers, west edge
modes     = ["func"]
input_ns  = [0.0, 4.35]       # 50% of clk_core is 4.348 ns
output_ns = [0.0, 4.35]

[[timing.port]]
name       = ["mem_*"]        # memory link, north third of the east edge
modes      = ["func"]
input_pct  = [0, 55]          # 4.78 ns of clk_core, above the stated 4.75 ns
output_pct = [0, 55]
