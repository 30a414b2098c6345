# =============================================================================
# recover.tcl         Area recovery on routed wires
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
load_stage droute

set_thread_count 4
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set reports $::build/recover
file mkdir $reports
set block [ord::get_db_block]
set began [clock seconds]

# Revision B's ECO sizes up again every cell on a path that it finds under
# its own setup margin, and the flow reads port paths up to the optimistic
# gap above sign-off, so only paths above both together give area back.
set threshold [expr {$::env(ECO_SETUP_MARGIN) + $::env(FLOW_RECOVER_GAP)}]
puts [format "recover: cells on paths above %.3f ns of setup slack in both revisions" $threshold]

proc load_revb_timing {} {
    load_timing
    read_sdc $::env(ECO_SDC)
}

# -----------------------------------------------------------------------------
# Census
# -----------------------------------------------------------------------------

proc census {label} {
    set area 0.0
    array set count {rebuffer 0 remap 0 hold 0 delay 0 cells 0}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr count(cells)
        foreach prefix {rebuffer remap hold} {
            if {[string match $prefix* [$inst getName]]} { incr count($prefix) }
        }
        if {[string match sg13g2_dlygate* [$master getName]]} { incr count(delay) }
    }
    set dbu [$::block getDbUnitsPerMicron]
    puts [format "recover: %-6s area %.0f um2, %d cells, %d rebuffer, %d remap,\
        %d hold, %d delay cells" $label [expr {$area / $dbu / $dbu}] $count(cells) \
        $count(rebuffer) $count(remap) $count(hold) $count(delay)]
}

census before

# -----------------------------------------------------------------------------
# Cells kept
# -----------------------------------------------------------------------------

# Ports and the input port cells, which are dont_touch whatever their name,
# hold delay, slew, load and fanout buffers, spares and SRAMs stay as they
# are. So does every cell with a pin on a clock net: the tree's buffers,
# clock gates and SRAM clock buffers, and the flip-flops, whose clock pins
# load the tree and which include the filter capture flip-flops.
set kept_names {input* output* port_buffer* hold* load_slew* max_cap* fanout* spare_* ANTENNA*}
array set kind_kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    set keep [expr {[$master isBlock] || [$inst isDoNotTouch]}]
    foreach pattern $kept_names {
        if {[string match $pattern [$inst getName]]} { set keep 1 }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set keep 1 }
    }
    if {$keep} { set kind_kept([$inst getName]) 1 }
}

# The setup slack of a cell is the worst over its pins.
proc cell_slacks {} {
    set slacks {}
    foreach cell [get_cells *] {
        set worst 1e30
        foreach pin [get_pins -of_objects $cell] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        dict set slacks [get_full_name $cell] $worst
    }
    return $slacks
}

time_routed load_timing
report_slacks "before A"
set slack_a [cell_slacks]
load_revb_timing
report_slacks "before B"
set slack_b [cell_slacks]

set kept  {}
set free  {}
set tight 0
set below 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[info exists kind_kept($name)]} {
        lappend kept $cell
        continue
    }
    set a [dict get $slack_a $name]
    set b [dict get $slack_b $name]
    if {$a < $b} { incr below }
    if {min($a, $b) > $threshold} {
        lappend free $cell
    } else {
        incr tight
    }
}
puts [format "recover: %d cells kept by kind, %d on paths at or under %.3f ns, %d free,\
    %d slower in revision A than in B" [llength $kept] $tight $threshold [llength $free] $below]
# Cells that came in untouched, the input port cells, stay so afterwards.
set marked {}
foreach cell $kept {
    if {![[$block findInst [get_full_name $cell]] isDoNotTouch]} {
        lappend marked $cell
    }
}
set_dont_touch $marked

# -----------------------------------------------------------------------------
# Sizing down
# -----------------------------------------------------------------------------

# The next smaller drive of the same cell, such as sg13g2_nand2_2 for
# sg13g2_nand2_4, or nothing.
proc smaller_cell {master} {
    if {[info exists ::smaller($master)]} { return $::smaller($master) }
    set found ""
    if {[regexp {^(.+)_(\d+)$} $master -> family drive]} {
        set best 0
        foreach cell [get_lib_cells ${family}_*] {
            set name [get_name $cell]
            if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> size]} continue
            if {$size < $drive && $size > $best} {
                set best $size
                set found $name
            }
        }
    }
    set ::smaller($master) $found
    return $found
}

proc worst_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Revision B's budgets are the tighter ones (no cell is slower in A), so
# the sizing is timed with them. Each pass takes every free cell one drive
# down at once, then gives its old drive back to each changed cell whose
# paths fell to the threshold, until none has. A cell given back is not
# tried again. The router's wires of a changed cell are taken off and
# routed again below.
set original {}
array set given_back {}
global_route -start_incremental
for {set pass 1} {$pass <= $::env(FLOW_RECOVER_PASSES)} {incr pass} {
    set changed {}
    foreach cell $free {
        set name [get_full_name $cell]
        if {[info exists given_back($name)]} continue
        set master [get_property $cell ref_name]
        set target [smaller_cell $master]
        if {$target eq ""} continue
        if {[replace_cell $cell $target]} {
            lappend changed [list $cell $master]
            if {![dict exists $original $name]} { dict set original $name [list $cell $master] }
        }
    }
    set back 0
    for {set round 0} {$round < 8 && [llength $changed]} {incr round} {
        set still {}
        set late  {}
        foreach change $changed {
            lassign $change cell master
            if {[worst_slack $cell] > $threshold} {
                lappend still $change
            } else {
                lappend late $change
            }
        }
        if {![llength $late]} break
        foreach change $late {
            lassign $change cell master
            replace_cell $cell $master
            set given_back([get_full_name $cell]) 1
            incr back
        }
        set changed $still
    }
    puts [format "recover: pass %d sized %d cells down, %d given back" $pass \
        [llength $changed] $back]
    if {![llength $changed]} break
}

# Cells that ended on their first drive are no longer changed.
set sized 0
dict for {name change} $original {
    lassign $change cell master
    if {[get_property $cell ref_name] ne $master} { incr sized }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
puts "recover: $sized cells sized down"
census sized

# -----------------------------------------------------------------------------
# Limits and hold on extracted wires
# -----------------------------------------------------------------------------

# Weaker drivers can break a slew or load limit on the new wires, and a
# lighter load shortens some early paths at the fast corner, so limits and
# hold are repaired again to the routed margins, with the kept kinds still
# kept.
time_routed load_timing
report_slacks "sized A"
repair_routed $::env(FLOW_ROUTED_SETUP_MARGIN) $::env(FLOW_ROUTED_HOLD_MARGIN) {}
unset_dont_touch $marked

global_connect
save_stage recover

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

census after
time_routed load_timing
foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.rpt
report_slacks recover
load_revb_timing
report_slacks "recover B"
report_design_area
puts [format "recover: %d s" [expr {[clock seconds] - $began}]]
