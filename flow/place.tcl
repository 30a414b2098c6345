# =============================================================================
# place.tcl           Spare clusters and global placement
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage scan_swap

# The block is wire-bound, so the cells are spread below half density
# rather than packed, leaving room for the 72-bit buses that cross it.
# The filter capture flip-flops and the spare clusters are fixed first, and
# the global placement is made with them in place.
source $::env(FLOW_DIR)/capture.tcl
source $::env(FLOW_DIR)/spares.tcl
foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
