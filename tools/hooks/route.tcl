# =============================================================================
# route.tcl           Router steps that use the layout tool's own commands
# =============================================================================

# Wires left as patches by the router are made plain wires.
proc route_finish {} {
    finish_route
}

# Hold repair on extracted wires, then routing of the touched nets.
proc repair_hold_routed {margin rules} {
    repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules]
}

# Opens, dangling wires and unrouted pins.
proc count_wiring_faults {} {
    return [check_wiring]
}

# Setup, limit and hold repair on extracted wires for an ECO. The repair's
# own options come as a list, so that the caller decides which moves are
# allowed.
proc repair_routed_eco {setup_margin hold_margin rules options} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -repair_args $options -hold_args $options
}
