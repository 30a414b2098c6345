# =============================================================================
# report.tcl          Failing endpoints by interface, revision B
# =============================================================================

# Revision B's func constraints are revision A's with its own budgets read
# after them.
proc load_revb_timing {} {
    read_sdc $::env(FLOW_SDC)
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    source $::platform/setRC.tcl
}

# The interface of a path is that of its port, where it starts or ends at
# one, else that of the unit that holds its end register.
proc path_interface {start end} {
    foreach name [list $end $start] {
        if {[regexp {^core(\d)_} $name -> core]} { return "core ports" }
        if {[string match mem_* $name]} { return "memory link" }
        if {[regexp {^(axi_|irq_err)} $name]} { return "AXI4-Lite" }
        if {[regexp {^(scan_|test_mode|rst_)} $name]} { return "test and reset" }
    }
    if {[regexp {^(u_[a-z_]+[0-9]*)} $end -> unit]} { return "internal $unit" }
    return "internal"
}

# Paths within 1 ns of failing are grouped by interface, with the count that
# fails and the worst slack of each group.
proc report_failing {label corner path_delay limit} {
    set ends [find_timing_paths -path_delay $path_delay -scenes $corner \
        -group_path_count $limit -endpoint_path_count 1 -slack_max 1.0]
    array set near {}
    array set failing {}
    array set worst {}
    set total 0
    foreach path $ends {
        set start [get_full_name [$path startpoint]]
        set end   [get_full_name [$path endpoint]]
        set slack [$path slack]
        set group [path_interface $start $end]
        incr near($group)
        if {![info exists failing($group)]} { set failing($group) 0 }
        if {$slack < 0} {
            incr failing($group)
            incr total
        }
        if {![info exists worst($group)] || $slack < $worst($group)} {
            set worst($group) $slack
        }
    }
    puts [format "%s: %s %s, %d failing endpoints" $label $corner \
        [expr {$path_delay eq "max" ? "setup" : "hold"}] $total]
    foreach group [lsort [array names near]] {
        puts [format "%s:   %-28s %6d failing %6d within 1 ns, worst %8.3f ns" $label $group \
            $failing($group) $near($group) [sta::time_sta_ui $worst($group)]]
    }
}
