# =============================================================================
# scu_r23.toml        Sign-off of release 2.3, revision A
# =============================================================================

# Release 2.3 keeps the area and energy goals of release 2.1.
include = [
    "signoff/scu_r21.limits.toml",
    "signoff/scu_125.limits.toml",
    "signoff/scu_power.toml",
]
design  = "design.json"

# clk_axi is the top level's synchronous divide-by-two of clk_core with
# aligned rising edges, so paths between them are timed single-cycle paths.
related_clocks = [["clk_axi", "clk_core"]]

# The kit's extra DRC rules run on one core for about three hours at this
# size, past the base time-out of an hour: every tool's time-out is taken
# six times.
patience = 6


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
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word selects nothing"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the writable fields (CTRL, INJECT, CLEAR) lie in bits 3:0 of byte 0; the other bits and strobes write nothing"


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
reason = "asserted asynchronously, released through the fabric's two-stage reset synchronizer; a second two-stage synchronizer on clk_core samples that one's output, so the registers that clk_axi registers read assert and release at clk_core edges"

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
# Hand-off views
# -----------------------------------------------------------------------------

# The committed abstract, timing models and pin file must equal the ones
# that make builds from this layout.

[[rebuilt]]
committed = "views/2.3/scu.lef"
built     = "build/views/scu/scu.lef"

[[rebuilt]]
committed = "views/2.3/scu_slow.lib"
built     = "build/views/scu/scu_slow.lib"

[[rebuilt]]
committed = "views/2.3/scu_typ.lib"
built     = "build/views/scu/scu_typ.lib"

[[rebuilt]]
committed = "views/2.3/scu_fast.lib"
built     = "build/views/scu/scu_fast.lib"

[[rebuilt]]
committed = "views/2.3/scu_shift_slow.lib"
built     = "build/views/scu/scu_shift_slow.lib"

[[rebuilt]]
committed = "views/2.3/scu_shift_fast.lib"
built     = "build/views/scu/scu_shift_fast.lib"

[[rebuilt]]
committed = "views/2.3/scu_pins.csv"
built     = "build/views/scu/scu_pins.csv"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The kit's extra rules run in every run but a release, which leaves them
# out at this size; make drc-extra runs them on the final GDS alone.
[decks]
extra_rules = true
