# =============================================================================
# droute.tcl          Detailed routing and repair on extracted wires
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
load_stage groute
load_timing

# The router's result depends on its thread count, so the count is fixed
# here rather than taken from the machine.
set_thread_count 4

set reports $::build/droute
file mkdir $reports
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $reports/drc_first.rpt -droute_end_iter 64 -verbose 1
route_finish

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# Setup and hold were repaired on estimates. On extracted wires a few long
# nets and a few hold ends at the fast corner still fall short, so they are
# mended here and the touched nets routed again. The constraints are read
# once on these wires first, so that the port budgets count from the mean
# clock arrival that sign-off finds.
time_routed load_timing
repair_routed $::env(FLOW_ROUTED_SETUP_MARGIN) $::env(FLOW_ROUTED_HOLD_MARGIN) {}

global_connect
save_stage droute

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

time_routed load_timing
report_slacks droute
report_design_area
