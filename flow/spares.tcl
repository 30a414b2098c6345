# =============================================================================
# spares.tcl          Spare cell clusters, fixed before placement
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(FLOW_SPARE_PITCH) * $dbu)}]

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

# Three rows from the bottom, each led by the tie cell of its gates. Every
# input is tied low, through three tie cells so that none drives more than
# eight pins.
set cluster_rows {
    {flop0 sg13g2_sdfrbpq_1 tie0 sg13g2_tielo nand0 sg13g2_nand2_1
     nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1}
    {flop1 sg13g2_sdfrbpq_1 tie1 sg13g2_tielo nor1 sg13g2_nor2_1
     andor sg13g2_a21o_1 xor sg13g2_xor2_1}
    {tie2 sg13g2_tielo mux sg13g2_mux2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
     buffer sg13g2_buf_4 diode0 sg13g2_antennanp diode1 sg13g2_antennanp}
}
set ties {
    tie0 {flop0/D flop1/D nand0/A nand0/B nand1/A nand1/B nor0/A nor0/B}
    tie1 {nor1/A nor1/B andor/A1 andor/A2 andor/B1 xor/A xor/B inv0/A}
    tie2 {inv1/A mux/A0 mux/A1 mux/S buffer/A}
}

proc row_width {cells} {
    set width 0
    foreach {role master} $cells {
        incr width [[$::db findMaster $master] getWidth]
    }
    return $width
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin     [expr {4 * $site_width}]
set width 0
foreach row_cells $cluster_rows {
    set width [expr {max($width, [row_width $row_cells])}]
}
incr width [expr {2 * $margin}]

# -----------------------------------------------------------------------------
# Clocks and resets by domain
# -----------------------------------------------------------------------------

# The clock of a flip-flop is traced back through buffers and clock gates
# to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst  [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# A domain's synchronized reset is the reset net that most of its
# flip-flops share. Nets driven by a tie cell or straight from a pin hold
# registers without a reset and are passed over.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set domain [clock_port [$inst findITerm CLK]]
    set flops($domain,[$inst getName]) $inst
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL" || [llength [$reset getBTerms]]} continue
    set tied 0
    foreach iterm [$reset getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} { incr resets($domain,[$reset getName]) }
}
foreach domain {clk_core clk_axi} {
    set best 0
    foreach key [array names resets $domain,*] {
        if {$resets($key) > $best} {
            set best $resets($key)
            set reset_net($domain) [$block findNet [lindex [split $key ,] 1]]
        }
    }
    if {!$best} { error "spares: no synchronized reset in $domain" }
    set clock_net($domain) [[$block findBTerm $domain] getNet]
    puts "spares: $domain reset [$reset_net($domain) getName] on $best flip-flops"
}
set scan_en [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Register groups that get a cluster of their own
# -----------------------------------------------------------------------------

# name  domain  flip-flops beside which the cluster sits
set beside {
    mem_rx   clk_core {^u_mem_link\.(g_rx_line|rx_count|rx_read|head_tag)}
    mem_req  clk_core {^u_mem_link\.(mem_req_|req_credit_in|wd_credit_in|mem_wd_valid|mem_wd_last)}
    axi      clk_axi  {^u_csr\.}
    counters clk_core {^u_csr\.u_\w+_count\.}
    local0   clk_core {^u_local0\.}
    local1   clk_core {^u_local1\.}
}

# Where those registers go is found by placing the block with the same
# settings as the kept placement. A cluster that ends too far from its
# registers is moved, and the block is placed again from scratch, until no
# cluster moves. That last placement, made with every cluster fixed in its
# final place, is kept.
load_timing
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

proc unplace {} {
    foreach inst [$::block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        $inst setPlacementStatus UNPLACED
        $inst setLocation 0 0
    }
}

proc place_and_find_registers {} {
    global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -random_seed 1
    set targets {}
    foreach {name domain pattern} $::beside {
        set x 0
        set y 0
        set count 0
        foreach key [array names ::flops $domain,*] {
            if {![regexp $pattern [lindex [split $key ,] 1]]} continue
            lassign [$::flops($key) getLocation] fx fy
            incr x $fx
            incr y $fy
            incr count
        }
        if {!$count} { error "spares: no $domain flip-flop matches $pattern" }
        dict set targets $name [list [expr {$x / $count}] [expr {$y / $count}]]
        puts [format "spares: %-8s beside %4d flip-flops at (%.1f, %.1f)" $name $count \
            [expr {double($x) / $count / $::dbu}] [expr {double($y) / $count / $::dbu}]]
    }
    return $targets
}

# -----------------------------------------------------------------------------
# Free places
# -----------------------------------------------------------------------------

# A cluster needs three rows over its whole width, away from every placement
# blockage and from the TopMetal1 straps, whose via stacks reach down to
# the rails and would crowd the spare cells' pins.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
            lappend keepouts [list [expr {[$sbox xMin] - $margin}] -1 \
                [expr {[$sbox xMax] + $margin}] [expr {[[$block getDieArea] yMax] + 1}]]
        }
    }
}

if {[info exists ::capture_boxes]} {
    lappend keepouts {*}$::capture_boxes
}

proc overlaps {x0 y0 x1 y1 {except ""}} {
    set boxes $::keepouts
    foreach name [array names ::cluster_box] {
        if {$name ne $except} { lappend boxes $::cluster_box($name) }
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

foreach row $rows {
    lassign $row ry rx0 rx1
    lappend row_segments($ry) [list $rx0 $rx1]
}

proc row_spans {y x0 x1} {
    if {![info exists ::row_segments($y)]} { return 0 }
    foreach segment $::row_segments($y) {
        lassign $segment rx0 rx1
        if {$rx0 <= $x0 && $x1 <= $rx1} { return 1 }
    }
    return 0
}

# Rows are tried nearest first, and along each row site by site outwards
# from the target, up to the search distance. The nearest free place of all
# rows is taken, so a row is searched only while it can still beat the best
# place found.
proc free_place {x y reach {except ""}} {
    set candidates {}
    foreach row $::rows {
        set distance [expr {abs([lindex $row 0] - $y)}]
        if {$distance <= $reach} { lappend candidates [list $distance {*}$row] }
    }
    set best {}
    set best_distance [expr {2 * $reach}]
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance ry rx0 rx1 orient
        if {$distance >= $best_distance} break
        for {set step 0} {$step <= $reach && $step < $best_distance} {incr step $::site_width} {
            set found 0
            foreach sign {1 -1} {
                set x0 [expr {$x - $::width / 2 + $sign * $step}]
                set x0 [expr {$rx0 + (($x0 - $rx0) / $::site_width) * $::site_width}]
                set x1 [expr {$x0 + $::width}]
                set spanned 1
                for {set row 0} {$row < 3} {incr row} {
                    if {![row_spans [expr {$ry + $row * $::row_height}] $x0 $x1]} { set spanned 0 }
                }
                if {!$spanned} continue
                if {[overlaps $x0 $ry $x1 [expr {$ry + 3 * $::row_height}] $except]} continue
                set total [expr {hypot($step, $distance)}]
                if {$total < $best_distance} {
                    set best [list $x0 $ry]
                    set best_distance $total
                }
                set found 1
                break
            }
            if {$found} break
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Cluster construction
# -----------------------------------------------------------------------------

proc row_orient {y} {
    foreach row $::rows {
        if {[lindex $row 0] == $y} { return [lindex $row 3] }
    }
    error "spares: no row at $y"
}

proc build_cluster {name domain x y} {
    set cells {}
    set row_y $y
    foreach cells_of_row $::cluster_rows {
        set orient [row_orient $row_y]
        set at [expr {$x + $::margin}]
        foreach {role master_name} $cells_of_row {
            set master [$::db findMaster $master_name]
            set inst [odb::dbInst_create $::block $master spare_${name}_$role]
            $inst setOrient $orient
            $inst setLocation $at $row_y
            $inst setPlacementStatus FIRM
            dict set cells $role $inst
            incr at [$master getWidth]
        }
        incr row_y $::row_height
    }

    foreach {tie pins} $::ties {
        set net [odb::dbNet_create $::block spare_${name}_${tie}_low]
        [[dict get $cells $tie] findITerm L_LO] connect $net
        foreach pin $pins {
            lassign [split $pin /] role terminal
            [[dict get $cells $role] findITerm $terminal] connect $net
        }
    }
    foreach role {flop0 flop1} {
        set flop [dict get $cells $role]
        [$flop findITerm CLK] connect $::clock_net($domain)
        [$flop findITerm RESET_B] connect $::reset_net($domain)
        [$flop findITerm SCE] connect $::scan_en
    }

    # Only the flip-flops are left free, because the clock tree builder
    # refuses a sink that may not be touched.
    dict for {role inst} $cells {
        if {![string match flop* $role]} { $inst setDoNotTouch 1 }
    }
    set ::cluster_box($name) [list $x $y [expr {$x + $::width}] [expr {$y + 3 * $::row_height}]]
    set ::cluster_domain($name) $domain
    return $cells
}

# A named cluster moves with its registers until a trial placement leaves
# it within reach of them.
proc move_cluster {name x y} {
    set place [free_place $x $y $::pitch $name]
    if {![llength $place]} { error "spares: no room for the $name cluster" }
    lassign $place new_x new_y
    lassign $::cluster_box($name) old_x old_y
    dict for {role inst} $::cluster_cells($name) {
        lassign [$inst getLocation] cell_x cell_y
        set row [expr {($cell_y - $old_y) / $::row_height}]
        $inst setPlacementStatus PLACED
        $inst setOrient [row_orient [expr {$new_y + $row * $::row_height}]]
        $inst setLocation [expr {$cell_x - $old_x + $new_x}] [expr {$cell_y - $old_y + $new_y}]
        $inst setPlacementStatus FIRM
    }
    set ::cluster_box($name) [list $new_x $new_y [expr {$new_x + $::width}] \
        [expr {$new_y + 3 * $::row_height}]]
}

set reach  [expr {round(100 * $dbu)}]
set settle [expr {round(25 * $dbu)}]
set targets [place_and_find_registers]
unplace
foreach {name domain pattern} $beside {
    lassign [dict get $targets $name] x y
    set place [free_place $x $y $pitch]
    if {![llength $place]} { error "spares: no room for the $name cluster" }
    set cluster_cells($name) [build_cluster $name $domain {*}$place]
}

# Grid points over an SRAM get no cluster.
proc over_macro {x y} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set core [$block getCoreArea]
set column 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set line 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        set place {}
        if {![over_macro $x $y]} {
            set place [free_place $x $y [expr {$pitch / 4}]]
        }
        if {[llength $place]} {
            build_cluster [format "grid_%02d_%02d" $column $line] clk_core {*}$place
        }
        incr line
    }
    incr column
}

# Global placement is not stable enough for a cluster beside a few dozen
# spread registers to settle in every case. After the last trial a cluster
# still out of reach is moved onto the kept placement, and detailed
# placement later makes room for it.
set trials 6
for {set trial 2} {$trial <= $trials} {incr trial} {
    set targets [place_and_find_registers]
    set far {}
    dict for {name target} $targets {
        lassign $target x y
        lassign $::cluster_box($name) x0 y0 x1 y1
        set distance [expr {hypot(($x0 + $x1) / 2 - $x, ($y0 + $y1) / 2 - $y)}]
        if {$distance <= $reach} continue

        # A cluster whose registers sit on or beside an SRAM may find no
        # free room within reach. It stays where it is when the nearest free
        # place is no closer than that, or trials would move it to and fro.
        set place [free_place $x $y $::pitch $name]
        if {![llength $place]} { error "spares: no room for the $name cluster" }
        lassign $place px py
        set nearest [expr {hypot($px + $::width / 2 - $x, $py + 1.5 * $::row_height - $y)}]
        if {$nearest > $distance - $settle} {
            puts [format "spares: placement %d keeps %s %.0f um from its registers, the nearest free place" \
                $trial $name [expr {$distance / $dbu}]]
            continue
        }
        puts [format "spares: placement %d finds %s %.0f um from its registers" $trial $name \
            [expr {$distance / $dbu}]]
        lappend far $name $x $y
    }
    if {![llength $far]} break
    if {$trial < $trials} { unplace }
    foreach {name x y} $far {
        move_cluster $name $x $y
    }
    if {$trial == $trials} {
        puts "spares: placement $trial kept with [expr {[llength $far] / 3}] clusters moved onto it"
        break
    }
}
puts "spares: placement $trial kept"

global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

file mkdir $::build/place
set report [open $::build/place/clusters.txt w]
foreach name [lsort [array names cluster_box]] {
    lassign $cluster_box($name) x y
    puts $report [format "%-16s %-8s %8.2f %8.2f" $name $cluster_domain($name) \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

set count 0
set area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr count
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d clusters, %d cells, %.0f um2" [array size cluster_box] $count $area]
