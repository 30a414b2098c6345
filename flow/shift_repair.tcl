# =============================================================================
# shift_repair.tcl    Timing repair against the scan shift constraints
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage cts

# With the synchronizers bypassed in shift, each reset port reaches every
# flip-flop of its domain through the reset tree, within a bound that the
# functional constraints never see. Repair on the functional constraints
# alone leaves that tree as a long chain of slew buffers, so it is
# repaired here against the shift constraints before global routing.
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::platform/setRC.tcl

set reports $::build/shift_repair
file mkdir $reports

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Repair runs only where shift misses, and only on failing paths. The shift
# constraints are far looser than the functional ones, so a full repair
# here would size down cells that functional timing needs.
estimate_parasitics -placement
report_slacks shift_repair
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < 0} {
    repair_timing -setup -repair_tns 100 -skip_size_down -skip_pin_swap -skip_last_gasp
    detailed_placement
    check_placement -verbose
} else {
    puts [format "shift_repair: shift meets its constraints by %.3f ns, nothing repaired" $worst]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/setup_$corner.rpt
    report_checks -path_delay min_max -scenes $corner -format slack_only \
        > $reports/groups_$corner.rpt
}
report_slacks shift_repair
report_design_area

save_stage shift_repair
