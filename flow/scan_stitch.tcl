# =============================================================================
# scan_stitch.tcl     Sixteen scan chains stitched by placement
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 16
set core_chains 15

# -----------------------------------------------------------------------------
# Flip-flops by clock
# -----------------------------------------------------------------------------

# The clock is traced back through buffers, inverters and clock gates to
# its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq_[12]$} [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    switch -- $port {
        clk_core { lappend core_flops $entry }
        clk_axi  { lappend axi_flops $entry }
        default  { error "scan_stitch: [$inst getName] has no clock port" }
    }
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# A group runs up its west half and down its east half, so every chain
# starts and ends near the scan ports on the south edge.
proc serpentine {group} {
    set group [lsort -real -index 0 $group]
    set half  [expr {[llength $group] / 2}]
    set west  [lsort -real -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set east  [lsort -real -decreasing -index 1 [lrange $group $half end]]
    lmap entry [concat $west $east] { lindex $entry 2 }
}

# The clk_core flip-flops are cut into vertical strips of equal count, one
# chain each, and the clk_axi flip-flops form the last chain.
set core_flops [lsort -real -index 0 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    set order($chain) [serpentine [lrange $core_flops $first $last]]
}
set order($core_chains) [serpentine $axi_flops]

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port untimed against its own clock: that flip-flop
# trades places with the one before it.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops $order($chain)
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [string match *stage1* [[lindex $flops $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $flops] - 1} {
        set tail [lindex $flops $end]
        set flops [lreplace $flops $end $end]
        lappend flops $tail
        set order($chain) $flops
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]"]
        $q connect $net
    }
    return $net
}

file mkdir $::build/scan_stitch
set report [open $::build/scan_stitch/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops $order($chain)
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # The scan output was tied off in the netlist. The port moves to the
    # last flip-flop's output, and a tie cell that then drives nothing goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    $port disconnect
    $port connect $net
    set ties  {}
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {!$loads} {
        foreach tie $ties {
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $old
    }

    puts $report [format "chain %2d  %5d flip-flops  %s .. %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "scan_stitch: chain %2d has %5d flip-flops" $chain [llength $flops]]
}
close $report

save_stage scan_stitch
