# =============================================================================
# repair.tcl          Revision B timing and limit repair
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
source $::env(ECO_DIR)/report.tcl
load_stage eco_pins
load_revb_timing

set_thread_count 4
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set reports $::build/eco_repair
file mkdir $reports
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock tree and SRAMs kept
# -----------------------------------------------------------------------------

# No clock tree cell may change in revision B, so every clock net and every
# cell that drives one is left alone by the repair. The cells are also held
# in place while the repair legalizes its own, which would otherwise push a
# tree buffer aside by a site.
set clock_cells 0
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set_dont_touch [get_cells [$inst getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
        incr clock_cells
    }
}
puts "eco repair: $clock_cells clock tree drivers kept"

# -----------------------------------------------------------------------------
# Capacitance margin
# -----------------------------------------------------------------------------

# Every load is kept ECO_CAP_MARGIN percent under its own driver's limit,
# to cover the router's low extraction of the long moved nets. The margin
# scales with the limit, so an upsized driver clears it, where a
# design-wide limit would bind the large drivers too. The routed repair
# below calls the limit repair only where a limit is broken outright, so
# this pass runs on its own first.
remove_fillers
time_routed load_revb_timing
global_route -start_incremental
repair_design -cap_margin $::env(ECO_CAP_MARGIN)
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
route_finish

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# The long memory link nets are driven by the small port buffers of
# revision A. Buffers and sizes mend their slew and setup, with logic
# kept as it is and no cell moved, so that the netlist stays equal to the
# frozen RTL and the change stays small. The constraints are read again on
# the extracted wires first, so that the port budgets count from the mean
# clock arrival that sign-off finds.
time_routed load_revb_timing
repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
    {-skip_remap -skip_gate_cloning -skip_cell_moves -skip_last_gasp -skip_placing_again} \
    [list -cap_margin $::env(ECO_CAP_MARGIN)]

foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
save_stage eco_repair

# -----------------------------------------------------------------------------
# Timing after repair
# -----------------------------------------------------------------------------

time_routed load_revb_timing
foreach corner $::corners {
    report_failing "eco repair" $corner max 100000
    report_failing "eco repair" $corner min 100000
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_slacks "eco repair"
