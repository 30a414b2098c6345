# =============================================================================
# power_estimate.tcl  Workload power of a checkpoint, typical corner
# =============================================================================

set stage    $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set build    $::env(FLOW_BUILD)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}
set_thread_count $::env(FLOW_THREADS)

# OpenROAD does not read the layout tool's checkpoints, so the stage's DEF
# is read with the layout views that sign-off reads.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
if {[info exists ::env(POWER_DEF)]} {
    read_def $::env(POWER_DEF)
} else {
    read_def $build/$stage/scu.def
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A routed checkpoint is extracted at nominal capacitance, which is the
# typical corner's; earlier ones are estimated from the placement.
if {$stage eq "final"} {
    source $::env(FLOW_DIR)/parasitics.tcl
    set_via_resistance
    define_process_corner -ext_model_index 0 typ
    extract_parasitics -ext_model_file $rules
    file mkdir $build/parasitics
    write_spef $build/parasitics/power.spef
    read_spef $build/parasitics/power.spef
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Workload activity
# -----------------------------------------------------------------------------

# The activity file holds one line a pin or port, named with dots for the
# hierarchy and the pin, in transitions per second and duty. Only its data
# lines are read.
namespace eval so {}
set in [open $activity]
while {[gets $in line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $in
puts "power_estimate: [array size ::so::activity] pins and ports in $activity"

# Names are matched only on cells that synthesis made, the spare cells and
# the ports. Cells of the clock tree and of repair are made anew in every
# layout and may reuse another layout's names for other nets, so their
# activity is propagated from the clocks and the annotated pins instead.
proc workload_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}
set pins  0
set ports 0
foreach pin [get_pins -hierarchical *] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^(_|u_|spare_)} $cell]} continue
    set name [workload_name $pin]
    if {![info exists ::so::activity($name)]} continue
    lassign $::so::activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr pins
}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set name [workload_name $port]
    if {![info exists ::so::activity($name)]} continue
    lassign $::so::activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    incr ports
}
puts "power_estimate: activity set on $pins pins and $ports input ports"
if {!$pins || !$ports} {
    error "power_estimate: no pin or port of the design is named in $activity"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

report_power -digits 4
if {[info exists ::env(POWER_INSTANCES)]} {
    report_power -digits 4 -instances [get_cells $::env(POWER_INSTANCES)]
}
sta::with_output_to_variable text {report_power -format json -digits 4}
set out [open $build/$stage/power_estimate.json w]
puts $out "{\"generated_by\": \"scripts/power_estimate.tcl\", \"stage\": \"$stage\", \"groups\": $text}"
close $out
