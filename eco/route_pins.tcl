# =============================================================================
# route_pins.tcl      Revision B memory link pins and their routes
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
source $::env(ECO_DIR)/report.tcl
load_stage start
load_revb_timing

set_thread_count 4
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set reports $::build/eco_pins
file mkdir $reports

global_route -start_incremental

# -----------------------------------------------------------------------------
# Shift of the memory link
# -----------------------------------------------------------------------------

# Every memory link pin moves north by one third of the die height, from the
# middle third of the east edge into the north third. The shift keeps each
# pin's shape, layer and track (942.48 um is 2,244 Metal3 pitches), so the
# order and spacing along the edge stay those of revision A.
set shift [expr {([$die yMax] - [$die yMin]) / 3}]
set nets {}
foreach bterm [$block getBTerms] {
    if {![string match mem_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box [$bpin getBoxes] {
            odb::dbBox_destroy $box
        }
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
        }
    }

    # The net keeps its cells and loses its wires, so that the router joins
    # them again to the new pin place.
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
}
puts [format "eco pins: %d memory link pins moved north by %.2f um" \
    [llength $nets] [expr {double($shift) / $dbu}]]

# -----------------------------------------------------------------------------
# Routes of the moved nets
# -----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
route_finish
global_connect
save_stage eco_pins

# -----------------------------------------------------------------------------
# Timing before repair
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
foreach corner $::corners {
    report_failing "eco pins" $corner max 100000
    report_failing "eco pins" $corner min 100000
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        > $reports/hold_$corner.rpt
}
report_slacks "eco pins"
