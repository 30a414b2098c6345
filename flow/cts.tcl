# =============================================================================
# cts.tcl             Clock trees, timing and hold repair
# =============================================================================

set ::corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage detail_place
load_timing

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set reports $::build/cts
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Sign-off wants a buffer at every port that switches. The buffering
# command leaves out inputs under case analysis (scan_en, test_mode), and
# scan_en already drives a buffer tree from the placement repair, so any
# input that does not drive exactly one buffer gets one of its own.
buffer_ports -inputs -buffer_cell $::env(FLOW_PORT_BUFFER)
buffer_ports -outputs

proc port_inputs {} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in {clk_core clk_axi}} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        lappend ports $bterm
    }
    return $ports
}

foreach bterm [port_inputs] {
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 &&
        [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell $::env(FLOW_PORT_BUFFER) -net [$net getName] \
        -buffer_name port_buffer -net_name port_buffer
}

# Each input's buffer stands beside its pin, so that the pin presents one
# buffer input and a few microns of wire. Buffers left by the placement
# repair are taken over and sized like the new ones, the stronger cell for
# loads over the kit's fanout limit. Repair buffers behind them.
set port_cells {}
set core [$block getCoreArea]
foreach bterm [port_inputs] {
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set fanout 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr fanout }
    }
    set cell $::env(FLOW_PORT_BUFFER)
    if {$fanout > $::env(FLOW_CTS_CLUSTER_SIZE)} {
        set cell $::env(FLOW_PORT_BUFFER_WIDE)
    }
    if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    set box    [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend port_cells $bterm $inst
}
detailed_placement

# Once wired and legal the port cells are fixed and left untouched, with the
# nets from their pins, so that no repair moves, resizes or hides them.
set farthest 0.0
foreach {bterm inst} $port_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "cts: %d input port cells fixed at their pins, farthest %.1f um" \
    [expr {[llength $port_cells] / 2}] $farthest]

# -----------------------------------------------------------------------------
# SRAM clock buffers
# -----------------------------------------------------------------------------

# Each SRAM's clock pins hang on a buffer of their own beside the pins. The
# tree builder then takes the buffer's input for a leaf of the register
# tree, like a clock gate, and the SRAM is clocked with the flip-flops
# rather than from a tree of its own.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] found x y
    }
    if {![llength $pins]} continue
    set box [$inst getBBox]
    set side [expr {[$inst getOrient] eq "MX" ? 10.0 : -10.0}]
    set y [expr {$side > 0 ? [$box yMax] : [$box yMin]}]
    insert_buffer -buffer_cell $::env(FLOW_SRAM_CLOCK_BUFFER) -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $side}]] \
        -buffer_name sram_clock -net_name sram_clock
    incr sram_buffers
}
detailed_placement
puts "cts: $sram_buffers SRAM clock buffers"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Global placement leaves a clock gate some 400 um on average from the
# centre of the registers it drives, and the tree then spends up to 1 ns
# behind it. Each gate is moved onto that centre and legalized there, so
# that its subtree stays short. A gate whose enable has less setup slack on
# ideal clocks than FLOW_GATE_MOVE_SLACK stays, because the tree starts the
# gate's clock up to 1 ns early and the move would lengthen its enable path.
# The filter capture flip-flops are held in place while the gates are
# legalized, so that they stay where placement left them beside their SRAM
# pins.
if {$::env(FLOW_GATES_AT_SINKS)} {
    estimate_parasitics -placement
    set held {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_directory.u_bank* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set flop [$load getInst]
                if {[string match sg13g2_sdfrbpq* [[$flop getMaster] getName]] &&
                    [$flop getPlacementStatus] eq "PLACED"} {
                    $flop setPlacementStatus FIRM
                    lappend held $flop
                }
            }
        }
    }

    set moved  0
    set kept   0
    set travel 0.0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set enable [get_property [get_pins "[$inst getName]/GATE"] slack_max]
        if {$enable < $::env(FLOW_GATE_MOVE_SLACK)} {
            incr kept
            continue
        }
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {!$count} continue
        set master [$inst getMaster]
        lassign [$inst getLocation] old_x old_y
        set new_x [expr {round($x / $count - [$master getWidth] / 2.0)}]
        set new_y [expr {round($y / $count - [$master getHeight] / 2.0)}]
        $inst setLocation $new_x $new_y
        set travel [expr {$travel + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
        incr moved
    }
    detailed_placement
    foreach flop $held {
        $flop setPlacementStatus PLACED
    }
    puts [format "cts: %d clock gates moved onto their registers, %.0f um on average, %d kept for their enables, %d capture flip-flops held" \
        $moved [expr {$moved ? $travel / $moved : 0}] $kept [llength $held]]
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold
# eight sinks at most.
set max_skew [expr {$::env(FLOW_CTS_MAX_SKEW)}]
set tree_options {}
if {$::env(FLOW_CTS_BUFFERS) ne ""} {
    lappend tree_options -buf_list $::env(FLOW_CTS_BUFFERS)
}
if {$::env(FLOW_CTS_ROOT_BUFFER) ne ""} {
    lappend tree_options -root_buf $::env(FLOW_CTS_ROOT_BUFFER)
}
if {$::env(FLOW_CTS_MAX_SLEW) ne ""} {
    lappend tree_options -max_slew $::env(FLOW_CTS_MAX_SLEW)
}
clock_tree_synthesis -sink_clustering_size $::env(FLOW_CTS_CLUSTER_SIZE) \
    -max_skew $max_skew -apply_ndr none {*}$tree_options
estimate_parasitics -placement
report_cts -out_file $reports/tree.rpt

# -----------------------------------------------------------------------------
# Balance between the trees
# -----------------------------------------------------------------------------

# Mean late and early arrival of the rising clock edge at the slow corner.
proc mean_arrival {sinks} {
    set sum   0.0
    set count 0
    foreach pin $sinks {
        sta::with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
        if {[regexp {\((\S+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no clock arrival at [get_full_name [lindex $sinks 0]]"
    }
    expr {$sum / $count}
}

# Buffers of the tree's own family go in front of the load pins one at a
# time, until the sinks behind them reach the target within half a buffer.
proc delay_to {target sinks load_pins x y} {
    set arrival [mean_arrival $sinks]
    set step  0.0
    set count 0
    while {$target - $arrival > $step / 2} {
        if {$count >= 40} {
            error "cts: [get_full_name [lindex $sinks 0]] still early after $count buffers"
        }
        insert_buffer -buffer_cell $::env(FLOW_CLOCK_DELAY_BUFFER) -load_pins $load_pins \
            -location [list $x [expr {$y + 4 * $count}]] \
            -buffer_name clock_delay -net_name clock_delay
        detailed_placement
        estimate_parasitics -placement
        set latest [mean_arrival $sinks]
        set step [expr {$latest - $arrival}]
        set arrival $latest
        incr count
    }
    list $count $arrival
}

set core_flops {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend core_flops $pin
    }
}
set core_latency [mean_arrival $core_flops]

# clk_axi has a few dozen flip-flops and a tree of two levels, against over
# ten for clk_core. Paths between them are single-cycle clk_core paths, so
# clk_axi is delayed at its root until both meet at the same mean time.
set axi_port  [$block findBTerm clk_axi]
set port_box  [[lindex [$axi_port getBPins] 0] getBBox]
set axi_roots [get_pins -of_objects [get_nets [[$axi_port getNet] getName]] \
    -filter "direction == input"]
lassign [delay_to $core_latency [all_registers -clock clk_axi -clock_pins] $axi_roots \
    [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 20}]] \
    chain axi_latency
puts [format "cts: %d buffers ahead of clk_axi, mean latency %.3f ns against %.3f ns of clk_core" \
    $chain $axi_latency $core_latency]

# The tree builder starts an SRAM's clock buffer early, as it would a clock
# gate with a subtree behind it, which leaves the SRAM 0.2 to 0.4 ns ahead
# of the flip-flops. It may also copy the buffer, one for each port of a
# two-port SRAM, so each buffer that drives SRAM clock pins is delayed on
# its own.
set sram_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact $sram_nets $net] < 0} {
            lappend sram_nets $net
        }
    }
}

# The filter SRAMs are clocked ahead of the registers by
# FLOW_FILTER_CLOCK_ADVANCE, which gives the filter read that much more of
# the cycle and takes it from the cycle into the macros, which holds only
# the port registers. A buffer that is still late at its leaf is hung one
# level up the tree at a time, and then delayed to its target.
proc tree_parent {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input eq "NULL"} { return "" }
            return [$input getNet]
        }
    }
    return ""
}

proc tree_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# A net that already drives as many sinks as the kit's fanout limit allows
# is passed over for the next one up.
set advance $::env(FLOW_FILTER_CLOCK_ADVANCE)
set fanout  $::env(FLOW_CTS_CLUSTER_SIZE)
foreach net $sram_nets {
    set sinks  {}
    set driver ""
    set filter 0
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks [get_pins $name]
            if {[string match u_directory.u_bank* [[$iterm getInst] getName]]} { set filter 1 }
        }
    }
    set target [expr {$filter ? $core_latency - $advance : $core_latency}]
    set levels 0
    set here [[$driver findITerm A] getNet]
    while {[mean_arrival $sinks] > $target && $levels < 5} {
        set parent [tree_parent $here]
        set up 1
        while {$parent ne "" && [tree_loads $parent] >= $fanout && $levels + $up < 5} {
            set parent [tree_parent $parent]
            incr up
        }
        if {$parent eq "" || [tree_loads $parent] >= $fanout} break
        set input [$driver findITerm A]
        $input disconnect
        $input connect $parent
        estimate_parasitics -placement
        set here $parent
        incr levels $up
    }
    lassign [$driver getLocation] x y
    lassign [delay_to $target $sinks [get_pins [$driver getName]/A] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] count latency
    puts [format "cts: %s hung %d levels up, %d buffers ahead, mean latency %.3f ns against %.3f" \
        [get_full_name [lindex $sinks 0]] $levels $count $latency $target]
}

# -----------------------------------------------------------------------------
# Port budgets from the built tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
load_timing

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Inputs of the SRAMs need about 1 ns of hold at the slow corner, and the
# margin covers the change from placement estimates to extraction.
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} > $reports/hold_$corner.rpt
    report_checks -path_delay min_max -scenes $corner -format slack_only \
        > $reports/groups_$corner.rpt
}
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.rpt
report_slacks cts
report_design_area

save_stage cts
