# =============================================================================
# floorplan.tcl       Outline, rows and routing tracks
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

# The layout views are the ones that sign-off reads: the platform's, and
# the kit's for SRAMs that the platform lacks.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design scu
load_timing

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

# Flip-flops are counted as their scan twins, which replace them after
# this stage. The cell area then grows by the clock tree, hold and repair
# buffers, which the outline must hold at the planned utilization.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_dfrbpq_1"} {
        set master $scan_flop
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(FLOW_UTILIZATION) / 100.0}]
set aspect      $::env(FLOW_ASPECT)
set growth      $::env(FLOW_CELL_GROWTH)
set core_area   [expr {($cell_area * (1.0 + $growth) + $macro_area) / $utilization}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Core sides are whole sites and rows, and the margins are whole track
# pitches, so rows and tracks share one origin.
set site_width 0.48
set row_height 3.78
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]

# The outline is fixed at RTL freeze. A later release keeps it, and with it
# the pins, macros and grid, whatever its own cell area would give.
if {$::env(FLOW_CORE_SIZE) ne ""} {
    lassign $::env(FLOW_CORE_SIZE) core_width core_height
    puts [format "floorplan: core kept at %.2f x %.2f um, %.2f x %.2f um by the cell area" \
        $core_width $core_height \
        [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}] \
        [expr {ceil($aspect * ceil(sqrt($core_area / $aspect) / $site_width) * $site_width / $row_height) * $row_height}]]
}
set margin_x    10.08
set margin_y    7.56
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2 (with scan), growth %.2f, macros %.0f um2" \
    $cell_area $growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
    $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
                     [expr {$margin_y + $core_height}]]

# -----------------------------------------------------------------------------
# Routing tracks
# -----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

save_stage floorplan
