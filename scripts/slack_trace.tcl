# =============================================================================
# slack_trace.tcl     Endpoint slacks and full paths of a routed checkpoint,
#                     with the flow's timer, for tracing a gap to sign-off
# =============================================================================

# Environment:
#   CORR_ODB          routed checkpoint
#   CORR_CONSTRAINTS  load_timing or load_revb_timing
#   TRACE_CORNERS     "slow fast" (the flow's session) or "slow" (one corner
#                     loaded, as sign-off times it)
#   TRACE_SPEF_DIR    empty: the flow extracts as its last stage does; else
#                     a folder of per-corner SPEF files (slow_*.spef,
#                     fast_*.spef) that are read in place of the extraction
#   TRACE_ENDPOINTS   file of endpoint pins, one a line, whose worst setup
#                     path at the slow corner is reported in full
#   TRACE_SLACKS      output: corner, side, slack, endpoint, startpoint
#   TRACE_PATHS       output: the full paths

set ::corners $::env(TRACE_CORNERS)
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
if {$::env(CORR_CONSTRAINTS) eq "load_revb_timing"} {
    source $::env(ECO_DIR)/report.tcl
}

read_db $::env(CORR_ODB)

set spef_dir $::env(TRACE_SPEF_DIR)
if {$spef_dir eq "" && [llength $::corners] > 1} {
    time_routed $::env(CORR_CONSTRAINTS)
} elseif {$spef_dir eq ""} {
    # The flow's extraction, read for the one corner loaded
    set_via_resistance
    extraction_setup
    extract_parasitics -ext_model_file $::rules
    file mkdir $::build/parasitics
    set spef $::build/parasitics/scu.spef
    write_spef $spef
    set copy [corner_spef $spef $::corners]
    read_spef $copy
    # The nominal SPEF stays, for comparison with sign-off's.
    file delete $copy
    $::env(CORR_CONSTRAINTS)
} else {
    foreach corner $::corners {
        set found [glob -nocomplain $spef_dir/${corner}_*.spef]
        if {[llength $found] != 1} {
            error "slack_trace: expected one ${corner}_*.spef in $spef_dir, found [llength $found]"
        }
        if {[llength $::corners] > 1} {
            read_spef -corner $corner [lindex $found 0]
        } else {
            read_spef [lindex $found 0]
        }
    }
    $::env(CORR_CONSTRAINTS)
}

# -----------------------------------------------------------------------------
# Slack of every endpoint
# -----------------------------------------------------------------------------

set out [open $::env(TRACE_SLACKS) w]
foreach corner $::corners {
    foreach side {max min} {
        set count 0
        set options [list -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
        if {[llength $::corners] > 1} {
            lappend options -scenes $corner
        }
        foreach end [find_timing_paths {*}$options] {
            puts $out [join [list $corner $side [format %.6f [expr {[$end slack] * 1e9}]] \
                [get_full_name [$end pin]] [get_full_name [$end startpoint]]] \t]
            incr count
        }
        puts "slack_trace: $corner $side, $count endpoints"
    }
}
close $out

# -----------------------------------------------------------------------------
# Full paths of the listed endpoints, slow corner, setup
# -----------------------------------------------------------------------------

set file [open $::env(TRACE_ENDPOINTS)]
set endpoints [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file
set scene_option {}
if {[llength $::corners] > 1} {
    set scene_option [list -scenes slow]
}
close [open $::env(TRACE_PATHS) w]
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $endpoint]
    }
    if {[llength $pins] == 0} {
        error "slack_trace: no pin or port $endpoint"
    }
    set out [open $::env(TRACE_PATHS) a]
    puts $out "### $endpoint"
    close $out
    report_checks -path_delay max -to $pins {*}$scene_option -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 >> $::env(TRACE_PATHS)
}
puts "slack_trace: [llength $endpoints] paths written"
