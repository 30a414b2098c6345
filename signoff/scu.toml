# =============================================================================
# scu.toml            Sign-off configuration of the snoop control unit
# =============================================================================

include = ["signoff/scu.limits.toml", "signoff/scu_power.toml"]
design  = "design.json"

# clk_axi is the top level's synchronous divide-by-two of clk_core with
# aligned rising edges, so paths between them are timed single-cycle paths.
related_clocks = [["clk_axi", "clk_core"]]


[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/scu.v"
def   = "$layout/final/scu.def"
gds   = "$layout/final/scu.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scu_shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks and crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the fabric's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_axi_n"]
modes  = ["func"]
reason = "sampled by a two-stage synchronizer on clk_axi for both assertion and release, so the AXI registers change only after a clock edge"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

[decks]
extra_rules = false
