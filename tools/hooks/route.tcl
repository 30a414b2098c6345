# =============================================================================
# route.tcl           Router steps that use the layout tool's own commands
# =============================================================================

# Wires left as patches by the router are made plain wires.
proc route_finish {} {
    finish_route
}

# The extractor of this earlier version agrees with sign-off's per net
# (median within 0.1%). The current one reads short nets about 3% high,
# which made the worst register paths 0.07 ns slower than at sign-off.
proc extraction_setup {} {
    set_extraction_version e6c046fa
}

# Opens, dangling wires and unrouted pins.
proc count_wiring_faults {} {
    return [check_wiring]
}

# Setup, limit and hold repair on extracted wires, then routing of the
# touched nets. The repair extracts once for all corners, so it runs twice:
# setup and limits on the slow corner's capacitance, then hold on the fast
# corner's. The repair's own options come as a list, so that the caller
# decides which moves are allowed. Options for the limit repair, such as a
# capacitance margin, come as a second list, which the hold pass does not
# need.
proc repair_routed {setup_margin hold_margin options {limit_options {}}} {
    set_via_resistance
    extraction_setup
    set limit_args {}
    if {[llength $limit_options]} {
        set limit_args [list -design_args $limit_options]
    }
    repair_routed_timing -setup_margin $setup_margin -skip_hold \
        -extract_args [list -ext_model_file [corner_rules slow]] -repair_args $options \
        {*}$limit_args
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
        -extract_args [list -ext_model_file [corner_rules fast]] \
        -repair_args $options -hold_args $options
}
