# =============================================================================
# macros.tcl          SRAM placement from the data flow
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# -----------------------------------------------------------------------------
# Macros by role
# -----------------------------------------------------------------------------

# Buffer SRAMs are told apart by bridge and slice (lo, hi, ecc), filter SRAMs
# by bank, with the two SRAMs of a bank in name order.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {bridge(\d).*(lo|hi|ecc)} $name -> bridge slice]} {
        set buffer($bridge,$slice) $inst
    } elseif {[regexp {bank(\d)} $name -> bank]} {
        lappend filter($bank) $inst
    } else {
        error "macros: no role for $name"
    }
}
foreach bank {0 1} {
    set filter($bank) [lsort -command {apply {{a b} {
        string compare [$a getName] [$b getName]}}} $filter($bank)]
}
if {[array size buffer] != 6 || [llength $filter(0)] != 2 || [llength $filter(1)] != 2} {
    error "macros: expected six buffer and four filter SRAMs"
}

proc width_of {inst} {
    expr {double([[$inst getMaster] getWidth]) / $::dbu}
}
proc height_of {inst} {
    expr {double([[$inst getMaster] getHeight]) / $::dbu}
}

# Lower-left corners are snapped to the site and row grid of the core.
proc place_at {inst x y orientation} {
    set x [expr {$::core_left + round(($x - $::core_left) / 0.48) * 0.48}]
    set y [expr {$::core_bottom + floor(($y - $::core_bottom) / 3.78 + 1e-6) * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Every SRAM has its pins on the lower long edge, so R0 faces them south
# and MX north. Each pair of rows faces one pin channel. The filter
# channels are wider, because logic of the bridges also settles there.
set channel        100.0
set filter_channel 130.0
set spacing        120.0
set west_band      [expr {0.24 * $core_width}]
set east_keepout   150.0
set south_strip    150.0
set table_gap      220.0

# Cluster 0 buffer along the north edge: lo and ecc face down, hi faces up.
set x [expr {$core_left + ceil($west_band / 0.48) * 0.48}]
set y [expr {$core_top - [height_of $buffer(0,lo)]}]
place_at $buffer(0,lo)  $x $y R0
place_at $buffer(0,ecc) [expr {$x + [width_of $buffer(0,lo)] + $spacing}] $y R0
set y [expr {$y - $channel - [height_of $buffer(0,hi)]}]
place_at $buffer(0,hi)  $x $y MX

# Cluster 1 buffer mirrored above the south logic strip.
set y [expr {$core_bottom + $south_strip}]
place_at $buffer(1,lo)  $x $y MX
place_at $buffer(1,ecc) [expr {$x + [width_of $buffer(1,lo)] + $spacing}] $y MX
set y [expr {$y + [height_of $buffer(1,lo)] + $channel}]
place_at $buffer(1,hi)  $x $y R0

# Filter banks east of the middle, bank 0 above and bank 1 below, with the
# in-flight table between them.
set middle [expr {$core_bottom + $core_height / 2}]
lassign $filter(0) lower upper
set x [expr {$core_right - $east_keepout - [width_of $lower]}]
set y [expr {$middle + $table_gap / 2}]
place_at $lower $x $y MX
place_at $upper $x [expr {$y + [height_of $lower] + $filter_channel}] R0
lassign $filter(1) lower upper
set y [expr {$middle - $table_gap / 2 - [height_of $upper]}]
place_at $upper $x $y R0
place_at $lower $x [expr {$y - $filter_channel - [height_of $lower]}] MX

# -----------------------------------------------------------------------------
# Halos and channel mouths
# -----------------------------------------------------------------------------

set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The placer would fill the channel ends with logic and leave no room for
# the wires into the pins, so each mouth is held to a quarter density.
set mouth 60.0
foreach {top_inst bottom_inst} [list \
        $buffer(0,lo) $buffer(0,hi) $buffer(1,hi) $buffer(1,lo) \
        [lindex $filter(0) 1] [lindex $filter(0) 0] \
        [lindex $filter(1) 1] [lindex $filter(1) 0]] {
    set upper [$top_inst getBBox]
    set lower [$bottom_inst getBBox]
    set y_low  [expr {double([$lower yMax]) / $dbu}]
    set y_high [expr {double([$upper yMin]) / $dbu}]
    set x_low  [expr {double(max([$upper xMin], [$lower xMin])) / $dbu}]
    set x_high [expr {double(min([$upper xMax], [$lower xMax])) / $dbu}]
    create_blockage -region [list [expr {$x_low - $mouth / 2}] $y_low \
        [expr {$x_low + $mouth}] $y_high] -max_density 25
    create_blockage -region [list [expr {$x_high - $mouth}] $y_low \
        [expr {min($x_high + $mouth / 2, $core_right)}] $y_high] -max_density 25
}

# The gap between the filter pairs is also the one way across the filter
# column for the memory link's data below Metal5, so its ends are held to
# the same density.
set upper [[lindex $filter(0) 0] getBBox]
set lower [[lindex $filter(1) 1] getBBox]
set y_low  [expr {double([$lower yMax]) / $dbu}]
set y_high [expr {double([$upper yMin]) / $dbu}]
set x_low  [expr {double([$upper xMin]) / $dbu}]
set x_high [expr {double([$upper xMax]) / $dbu}]
create_blockage -region [list [expr {$x_low - $mouth / 2}] $y_low \
    [expr {$x_low + $mouth}] $y_high] -max_density 25
create_blockage -region [list [expr {$x_high - $mouth}] $y_low \
    [expr {min($x_high + $mouth / 2, $core_right)}] $y_high] -max_density 25

# The gap between the two SRAMs of an edge row is the way from the strip
# along that edge to the rest of the block (in the south, from the control
# registers, AXI4-Lite and scan ports), so it is kept mostly for wires too.
foreach bridge {0 1} {
    set west [$buffer($bridge,lo) getBBox]
    set east [$buffer($bridge,ecc) getBBox]
    create_blockage -region [list [expr {double([$west xMax]) / $dbu}] \
        [expr {double([$west yMin]) / $dbu}] [expr {double([$east xMin]) / $dbu}] \
        [expr {double([$west yMax]) / $dbu}]] -max_density 25
}

# Wires between the west of the block and the filter channels and gap all
# turn at the west edge of the filter column, so a strip along that edge
# is kept at half density.
set bottom [expr {double([[[lindex $filter(1) 0] getBBox] yMin]) / $dbu}]
set top    [expr {double([[[lindex $filter(0) 1] getBBox] yMax]) / $dbu}]
create_blockage -region [list [expr {$x_low - $mouth}] $bottom $x_low $top] -max_density 50

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] \
            [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMax]) / $dbu}]]
    }
}

save_stage macros
