# =============================================================================
# scu_125_revb.limits.toml  Revision B port budgets at 125 MHz
# =============================================================================
# Revision B moves the memory controller north. Its core ports get 50% of the
# clk_core period and its memory link 55%, in functional mode. Every other
# limit is revision A's, from the locked limits that follow this file; these
# entries come first, so they are the ones that bind.

[[timing.port]]
name      = ["core*"]         # eight L1 data controllers, west edge
modes     = ["func"]
input_ns  = [0.0, 4.0]        # 50% of clk_core
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["mem_*"]         # memory link, north third of the east edge
modes     = ["func"]
input_ns  = [0.0, 4.4]        # 55% of clk_core
output_ns = [0.0, 4.4]
