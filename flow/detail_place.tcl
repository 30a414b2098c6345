# =============================================================================
# detail_place.tcl    Electrical repair and legal placement
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage scan_stitch
load_timing

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set reports $::build/detail_place
file mkdir $reports

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# scan_en reaches every flip-flop and clock gate, so the fanout limit of
# the kit gives it a buffer tree here.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# Legalization moves cells by up to a few rows, which reopens some paths,
# so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.rpt
report_worst_slack -max
report_tns
report_design_area

save_stage detail_place
