# =============================================================================
# scu_125.limits.toml       Sign-off limits of the 125 MHz speed grade
# =============================================================================
# The block's targets at the faster clock: slow corner 1.08 V 125 C with OCV,
# hold also at the fast corner. Each port budget keeps its fraction of the
# period. Ports are registered at the edge, and their budgets count from the
# mean clock arrival at the block's registers. Revision B adds its own,
# tighter port budgets in its own configuration, ahead of this file.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                 # twice the planned 31,000 standard cells

[limits]
ir_drop_pct = 3.0             # static drop per rail

[routing]
top_layer        = "Metal5"   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 is the top level's

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# clk_axi is the top level's synchronous divide-by-two of clk_core. In scan
# shift both clock ports carry the 25 MHz test clock.

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 16.0         # 62.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.0          # 125 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0         # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["core*"]         # eight L1 data controllers, west edge
modes     = ["func"]
input_ns  = [0.0, 3.2]        # 40% of clk_core
output_ns = [0.0, 3.2]
against   = "mean"

[[timing.port]]
name      = ["mem_*"]         # memory link, east edge
modes     = ["func"]
input_ns  = [0.0, 3.6]        # 45% of clk_core
output_ns = [0.0, 3.6]
against   = "mean"

[[timing.port]]
name      = ["axi_*", "irq_*"] # AXI4-Lite control and error status, clk_axi
modes     = ["func"]
input_ns  = [0.0, 8.0]        # 50% of clk_axi
output_ns = [0.0, 8.0]
against   = "mean"

[[timing.port]]
name       = ["*"]            # test pins and any other port in functional mode
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
against    = "mean"

[[timing.port]]
name       = ["*"]            # every port during scan shift
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
against    = "mean"

[[timing.port]]
name    = ["*"]               # outside drivers and loads, every mode
driver  = "sg13g2_buf_4"
load_ff = 20

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_fill"   # FIGURE cycles_per_fill, sustained workload
max    = 4.0

[[goal]]
figure = "bench_miss_latency"      # FIGURE miss_latency, core request pin to memory request pin
max    = 8

[[goal]]
figure = "macro_area_um2"          # ten SRAMs: 4 x 256x32 2P, 2 x 256x16 2P, 4 x 512x64 1P
min    = 1100000

[[goal]]
figure = "die_area_um2"            # outline of release 1.x: 2,028.00 x 2,827.44 um
max    = 5734100
