# =============================================================================
# groute.tcl          Global routing, antenna and timing repair
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_stage shift_repair
load_timing

set reports $::build/groute
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Diodes at the SRAM pins
# -----------------------------------------------------------------------------

# The SRAM abstracts carry no gate area, so the antenna check cannot see a
# long wire into an SRAM input, nor one from an SRAM output into a gate.
# Each such pin gets a diode beside it before routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set targets {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [$other isInputSignal]} {
                    lappend targets $other
                }
            }
        } else {
            # Tie cells sit at the pin and need no diode.
            set tied 0
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue
            set targets [list $iterm]
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} {
                lassign [[$target getInst] getLocation] x y
            }
            set diode [odb::dbInst_create $block $diode_master "ANTENNA_SRAM_$diodes"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
global_connect
detailed_placement
puts "groute: $diodes diodes at SRAM pins"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid and
# TopMetal2 belongs to the top level.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
foreach {layer share} $::env(FLOW_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
# Slack beyond FLOW_SPEND_MARGIN is given to area. The margin keeps the
# recovery stage's threshold and the step from global to extracted wires.
set_opt_config -spend_slack 1
repair_timing -setup -repair_tns 100 -setup_margin $::env(FLOW_SPEND_MARGIN)
set_opt_config -spend_slack 0
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/antenna.rpt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/hold_$corner.rpt
    report_checks -path_delay min_max -scenes $corner -format slack_only \
        > $reports/groups_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.rpt
report_slacks groute
report_design_area

save_stage groute
