# =============================================================================
# finish.tcl          Fill, last routing and final checks
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
load_stage recover
load_timing

# The router's result depends on its thread count, so the count is fixed
# here rather than taken from the machine.
set_thread_count 4

set reports $::build/final
file mkdir $reports
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b beside some cells.
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
route_finish

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set drc_count 0
if {[file exists $reports/drc.rpt]} {
    set file [open $reports/drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} { incr drc_count }
    }
    close $file
}
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
set wiring_count  [count_wiring_faults]
puts "finish: $drc_count routing violations, $antenna_count antenna violations,\
    $wiring_count wiring faults"

global_connect
save_stage final

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so it follows
# the saved checkpoint.
time_routed load_timing
foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/hold_$corner.rpt
    report_checks -path_delay min_max -scenes $corner -format slack_only \
        > $reports/groups_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.rpt
report_slacks final
report_design_area
