# =============================================================================
# slack_correlation.tcl  Endpoint slacks of a routed checkpoint, flow's timing
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
if {$::env(CORR_CONSTRAINTS) eq "load_revb_timing"} {
    source $::env(ECO_DIR)/report.tcl
}

read_db $::env(CORR_ODB)
time_routed $::env(CORR_CONSTRAINTS)

# -----------------------------------------------------------------------------
# Slack of every endpoint
# -----------------------------------------------------------------------------

# One line per endpoint and path group: corner, side, slack in ns, endpoint
# and startpoint.
set out [open $::env(CORR_SLACKS) w]
foreach corner $::corners {
    foreach side {max min} {
        set count 0
        foreach end [find_timing_paths -path_delay $side -scenes $corner \
                         -group_path_count 100000000 -endpoint_path_count 1] {
            puts $out [join [list $corner $side [format %.6f [expr {[$end slack] * 1e9}]] \
                [get_full_name [$end pin]] [get_full_name [$end startpoint]]] \t]
            incr count
        }
        puts "slack_correlation: $corner $side, $count endpoints"
    }
}
close $out
report_slacks correlation
