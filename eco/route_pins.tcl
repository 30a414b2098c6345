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

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Each memory link pin's buffer or inverter follows its pin north, and an
# output's is upsized, so that the pin keeps a short net and a strong cell drives the
# 940 um back to the link's registers. Left in place, the weakest port buffers drove
# that distance at up to 1.5 ns of slew on revision B at 8.0 ns. Fill is
# taken out for the legalization and placed again by the last stage, and
# every other cell is locked meanwhile.
remove_fillers
set port_buffers {}
set moved {}
set fixed {}
set kept {}
foreach name $nets {
    set net [$block findNet $name]
    set cells  {}
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes $inst
        } else {
            lappend cells $inst
        }
    }

    # A pin whose net fans out, or ends on other than a buffer or an
    # inverter, is left to the timing repair.
    set kind [regexp -inline {^sg13g2_(buf|inv)_} [[[lindex $cells 0] getMaster] getName]]
    if {[llength $cells] != 1 || ![llength $kind]} {
        lappend kept $name
        continue
    }

    # A diode on the pin's net guards the cell's input, so it moves too.
    foreach inst [concat $cells $diodes] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend fixed $inst
        }
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $shift}]
        lappend moved $inst
    }
    lappend port_buffers [list [lindex $cells 0] [lindex $kind 1]]
}
# An input's cell is fixed and untouched, so that its pin presents one small
# cell input in both revisions; it moves with its pin at its size, and the
# repair buffers the long net behind it.
foreach entry $port_buffers {
    lassign $entry buffer kind
    if {![$buffer isDoNotTouch]} {
        replace_cell [$buffer getName] [dict get $::env(ECO_PORT_CELLS) $kind]
    }
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}
puts [format "eco pins: %d port cells moved with their pins and upsized, %d diodes moved, %d pins left to repair: %s" \
    [llength $port_buffers] [expr {[llength $moved] - [llength $port_buffers]}] [llength $kept] $kept]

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
