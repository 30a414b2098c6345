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
