# =============================================================================
# setup.tcl           Libraries and checkpoints shared by the stages
# =============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(FLOW_BUILD)
set macros   {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. From the clock tree on,
# a stage sets ::corners to {slow fast} before this file, so that hold is
# repaired at both corners in one session.
if {![info exists ::corners]} {
    set ::corners slow
}
set cell_views {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set macro_views {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
}

# Routed stages read the platform's cell views, which are the ones that
# sign-off reads. The kit's own later release is slower by up to 0.28 ns on
# the worst paths of this block, and earlier stages keep it as margin.
if {[info exists ::routed_timing] && $::routed_timing} {
    set cell_lib_dir $platform/lib
} else {
    set cell_lib_dir $kit/sg13g2_stdcell/lib
}

if {[llength $::corners] > 1} {
    define_corners {*}$::corners
    foreach corner $::corners {
        read_liberty -corner $corner $cell_lib_dir/[dict get $cell_views $corner].lib
        foreach macro $macros {
            read_liberty -corner $corner \
                $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
        }
    }
} else {
    read_liberty $cell_lib_dir/[dict get $cell_views $::corners].lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $::corners].lib
    }
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------

proc load_stage {stage} {
    read_db $::build/$stage/scu.odb
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/scu.odb
    write_def $::build/$stage/scu.def
    write_verilog $::build/$stage/scu.v
}

# Behind the clock tree the port budgets count from the mean arrival at the
# registers, which the constraints find once ::clock_tree_built is set.
proc load_timing {} {
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
}

source $::env(FLOW_DIR)/parasitics.tcl

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------

proc report_slacks {stage} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s: corner %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" \
            $stage [$scene name] {*}$figures]
    }
}

# -----------------------------------------------------------------------------
# Worst setup slack by path class
# -----------------------------------------------------------------------------

# Classes are found by the names of a path's start and end, first match
# first. Only paths within a nanosecond of failing are read.
set path_classes {
    filter_read      {u_directory\.u_bank.*u_macro}                   {}
    directory_word   {}                                               {u_directory\.port_din}
    directory_other  {}                                               {u_directory\.}
    bridge_match     {}                                               {u_bridge\d\.(gq_|snoop_|line_held|breq_wb_ready|cand_|slot_)}
    bridge_other     {}                                               {u_bridge\d\.}
    memory_input     {^mem_}                                          {}
    memory_output    {}                                               {^mem_}
    core_input       {^core\d_}                                       {}
    core_output      {}                                               {^core\d_}
    clock_gate       {}                                               {u_cell/GATE$|_gate.*/GATE$}
    inflight_table   {}                                               {u_global_bus\.|u_inflight\.}
    local_bus        {}                                               {u_local\d\.}
    memory_link      {}                                               {u_mem_link\.}
    reset            {^rst_|u_rst_}                                   {}
    other            {}                                               {}
}

proc report_classes {file} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50000 \
            -endpoint_path_count 1 -slack_max 1.0] {
        set from [get_full_name [get_property $path startpoint]]
        set to   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        foreach {class start end} $::path_classes {
            if {$start ne "" && ![regexp $start $from]} continue
            if {$end ne "" && ![regexp $end $to]} continue
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack $from $to]
            }
            break
        }
    }
    set out [open $file w]
    foreach {class start end} $::path_classes {
        if {[dict exists $worst $class]} {
            lassign [dict get $worst $class] slack from to
            puts $out [format "%-16s %8.3f  %s -> %s" $class $slack $from $to]
        } else {
            puts $out [format "%-16s %8s" $class "> 1.0"]
        }
    }
    close $out
}
