# =============================================================================
# capture.tcl         Filter SRAM capture flip-flops at the macro pins
# =============================================================================

# The filter read leaves about 0.8 ns after the macro's clock-to-output for
# wire and setup, so each capture flip-flop is fixed beside the output pin
# that it samples, on the channel side of the macro, before global
# placement. The flip-flops are set free again once the kept placement is
# made, so that legalization and repair may still touch them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach      [expr {round(40 * $dbu)}]

set capture_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend capture_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

# Free stretches of each row, taken one flip-flop at a time
array unset taken
proc row_free {y x0 x1} {
    if {![info exists ::taken($y)]} { return 1 }
    foreach span $::taken($y) {
        lassign $span a b
        if {$x0 < $b && $a < $x1} { return 0 }
    }
    return 1
}

proc capture_place {x y side width} {
    set candidates {}
    foreach row $::capture_rows {
        lassign $row ry rx0 rx1
        set distance [expr {$side > 0 ? $ry - $y : $y - ($ry + $::row_height)}]
        if {$distance < 0 || $distance > 8 * $::row_height} continue
        lappend candidates [list $distance {*}$row]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance ry rx0 rx1 orient
        for {set step 0} {$step <= $::reach} {incr step $::site_width} {
            foreach sign {1 -1} {
                set x0 [expr {$x - $width / 2 + $sign * $step}]
                set x0 [expr {$rx0 + (($x0 - $rx0) / $::site_width) * $::site_width}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < $rx0 || $x1 > $rx1 || ![row_free $ry $x0 $x1]} continue
                lappend ::taken($ry) [list $x0 $x1]
                return [list $x0 $ry $orient]
            }
        }
    }
    return {}
}

set capture_flops {}
set capture_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_directory.u_bank* [$inst getName]]} continue
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isInputSignal]} { lappend loads $other }
        }
        if {[llength $loads] != 1} continue
        set flop [[lindex $loads 0] getInst]
        if {![string match sg13g2_sdfrbpq* [[$flop getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y $flop]
    }
    if {![llength $pins]} { error "capture: no capture flip-flop at [$inst getName]" }

    # The pins lie along one edge, which faces the channel
    set y [lindex [lindex $pins 0] 1]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set side -1
        set edge [$box yMin]
    } else {
        set side 1
        set edge [$box yMax]
    }
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x y flop
        set width [[$flop getMaster] getWidth]
        set place [capture_place $x $edge $side $width]
        if {![llength $place]} { error "capture: no room for [$flop getName]" }
        lassign $place fx fy orient
        $flop setOrient $orient
        $flop setLocation $fx $fy
        $flop setPlacementStatus FIRM
        lappend capture_flops $flop
        lappend capture_boxes [list $fx $fy [expr {$fx + $width}] [expr {$fy + $row_height}]]
    }
}
puts "capture: [llength $capture_flops] filter capture flip-flops fixed at their SRAM pins"
