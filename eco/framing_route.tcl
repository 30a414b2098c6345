# =============================================================================
# framing_route.tcl   Routes of the nets that the framing ECO touched
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
source $::env(ECO_DIR)/framing_common.tcl
load_stage map

set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set block   [ord::get_db_block]
set reports $::build/route
file mkdir $reports

set file [open $::build/map/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# -----------------------------------------------------------------------------
# Routes
# -----------------------------------------------------------------------------

# Only the touched nets lose their wires; no cell is placed, moved or sized,
# and the fill stays as it is.
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
route_finish

set antenna_count [check_antennas -report_file $reports/antenna.rpt]
puts "framing route: $antenna_count antenna violations after the first routing"
save_stage route
