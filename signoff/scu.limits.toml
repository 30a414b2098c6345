# =============================================================================
# scu.limits.toml           Sign-off limits of the snoop interconnect
# =============================================================================
# The block's targets, from its requirements: slow corner 1.08 V 125 C with
# OCV, hold also at the fast corner. Ports are registered at the edge, and
# their budgets count from the mean clock arrival at the block's registers.
# A later change (the revision B floorplan) keeps these limits and adds its
# own, tighter port budgets in its own configuration.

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
period_ns      = 17.39        # 57.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.695        # 115 MHz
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
input_ns  = [0.0, 3.5]        # above 40% of clk_core (3.48 ns)
output_ns = [0.0, 3.5]
against   = "mean"

[[timing.port]]
name       = ["mem_*"]        # memory link, east edge
modes      = ["func"]
input_pct  = [0, 45]          # 3.91 ns of clk_core, above the stated 3.9 ns
output_pct = [0, 45]
against    = "mean"

[[timing.port]]
name      = ["axi_*", "irq_*"] # AXI4-Lite control and error status, clk_axi
modes     = ["func"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]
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
figure = "die_area_um2"            # outline fixed at RTL freeze: 2,028.00 x 2,827.44 um, H = 1.4 W, 47% utilization
max    = 5734100
