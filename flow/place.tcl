# =============================================================================
# place.tcl           Global placement
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage scan_swap
load_timing

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# The block is wire-bound, so the cells are spread below half density
# rather than packed, leaving room for the 72-bit buses that cross it.
global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
