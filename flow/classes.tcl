# =============================================================================
# classes.tcl         Worst setup slack by path class of one stage
# =============================================================================

# CLASS_STAGE names the stage. A routed checkpoint (final) is timed as the
# flow's routed stages time it, on wires extracted with sign-off's rules
# and the platform's cell views. CLASS_ODB may name a routed checkpoint of
# another build, such as revision B's, and CLASS_CONSTRAINTS the procedure
# that loads its constraints (load_timing or load_revb_timing).
set stage $::env(CLASS_STAGE)
set routed [expr {$stage eq "final"}]
if {$stage ni {floorplan macros pins pdn scan_swap place scan_stitch detail_place}} {
    set ::clock_tree_built 1
    set ::corners {slow fast}
}
if {$routed} {
    set ::routed_timing 1
}
source $::env(FLOW_DIR)/setup.tcl

set constraints load_timing
if {[info exists ::env(CLASS_CONSTRAINTS)] && $::env(CLASS_CONSTRAINTS) ne ""} {
    set constraints $::env(CLASS_CONSTRAINTS)
}
if {$constraints eq "load_revb_timing"} {
    source $::env(ECO_DIR)/report.tcl
}
if {[info exists ::env(CLASS_ODB)] && $::env(CLASS_ODB) ne ""} {
    read_db $::env(CLASS_ODB)
} else {
    load_stage $stage
}

if {$routed} {
    source $::env(FLOW_TOOL_HOOKS)/route.tcl
    time_routed $constraints
} else {
    $constraints
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
    if {$stage eq "groute"} {
        global_route -start_incremental
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
file mkdir $::build/$stage
report_classes $::build/$stage/classes.rpt
puts [exec cat $::build/$stage/classes.rpt]
