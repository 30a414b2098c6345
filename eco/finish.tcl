# =============================================================================
# finish.tcl          Revision B fill, final routing and checks
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
source $::env(ECO_DIR)/report.tcl
load_stage eco_repair
load_revb_timing

set_thread_count 4
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set reports $::build/final
file mkdir $reports

# -----------------------------------------------------------------------------
# Fill and routing
# -----------------------------------------------------------------------------

# Plain fill only, as in revision A.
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
puts "eco finish: $drc_count routing violations, $antenna_count antenna violations,\
    $wiring_count wiring faults"

global_connect
save_stage final

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

time_routed load_revb_timing
foreach corner $::corners {
    report_failing "eco finish" $corner max 100000
    report_failing "eco finish" $corner min 100000
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.rpt
report_slacks "eco finish"
report_design_area
