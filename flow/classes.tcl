# =============================================================================
# classes.tcl         Worst setup slack by path class of one stage
# =============================================================================

set stage $::env(CLASS_STAGE)
if {$stage ni {floorplan macros pins pdn scan_swap place scan_stitch detail_place}} {
    set ::clock_tree_built 1
    set ::corners {slow fast}
}
source $::env(FLOW_DIR)/setup.tcl
load_stage $stage
load_timing

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
if {$stage eq "groute"} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_classes $::build/$stage/classes.rpt
puts [exec cat $::build/$stage/classes.rpt]
