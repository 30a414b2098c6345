# =============================================================================
# framing_final.tcl   Checks and timing of the framing ECO
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
source $::env(ECO_DIR)/report.tcl
source $::env(ECO_DIR)/framing_common.tcl
load_stage route

set reports $::build/final
file mkdir $reports

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set drc_count 0
set file [open $::build/route/drc.rpt]
foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr drc_count }
}
close $file
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
set wiring_count  [count_wiring_faults]
puts "framing final: $drc_count routing violations, $antenna_count antenna violations,\
    $wiring_count wiring faults"
save_stage final

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

time_routed load_framing_timing
foreach corner $::corners {
    report_failing "framing final" $corner max 100000
    report_failing "framing final" $corner min 100000
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/hold_$corner.rpt
}

# The new paths: every path through a net that the change made or joined
set file [open $::build/map/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
set new_nets {}
foreach name $touched {
    if {![string match spare_*_tie*_low $name]} { lappend new_nets $name }
}
foreach corner $::corners {
    foreach side {max min} {
        set worst ""
        foreach name $new_nets {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $side \
                -scenes $corner -group_path_count 1]
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack $name [get_full_name [$path startpoint]] \
                        [get_full_name [$path endpoint]]]
                }
            }
        }
        puts [format "framing final: new paths %-4s %s worst %8.3f ns through %s, %s to %s" \
            $corner [expr {$side eq "max" ? "setup" : "hold"}] {*}$worst]
    }
    report_checks -through [get_nets framing_event_buf] -path_delay max -scenes $corner \
        -fields {slew cap fanout} > $reports/framing_setup_$corner.rpt
    report_checks -through [get_nets framing_error_n] -path_delay min -scenes $corner \
        -fields {slew cap fanout} > $reports/framing_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_slacks "framing final"
