# =============================================================================
# pins.tcl            Port placement by edge and interface
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# -----------------------------------------------------------------------------
# Ports by interface
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^core(\d)_} $name -> core]} {
        lappend ports(core$core) $name
    } elseif {[string match mem_* $name]} {
        lappend ports(memory) $name
    } elseif {[regexp {^(clk_core|clk_axi|rst_core_n|rst_axi_n)$} $name]} {
        lappend ports(clock) $name
    } elseif {[regexp {^(axi_|irq_err)} $name]} {
        lappend ports(axi) $name
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        lappend ports(test) $name
    } else {
        error "pins: no edge for $name"
    }
}

# -----------------------------------------------------------------------------
# West edge: core ports, core 0 at the north end
# -----------------------------------------------------------------------------

set eighth [expr {$die_height / 8}]
for {set core 0} {$core < 8} {incr core} {
    set top    [expr {$die_height - $core * $eighth - 5}]
    set bottom [expr {$die_height - ($core + 1) * $eighth + 5}]
    set_io_pin_constraint -pin_names $ports(core$core) \
        -region [format "left:%.2f-%.2f" $bottom $top]
}

# -----------------------------------------------------------------------------
# East edge: memory link in the middle third
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names $ports(memory) \
    -region [format "right:%.2f-%.2f" [expr {$die_height / 3}] [expr {2 * $die_height / 3}]]

# -----------------------------------------------------------------------------
# South edge: clocks and resets at the middle, control east, test west
# -----------------------------------------------------------------------------

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $ports(clock) \
    -region [format "bottom:%.2f-%.2f" [expr {$middle - 15}] [expr {$middle + 15}]]
set_io_pin_constraint -pin_names $ports(axi) \
    -region [format "bottom:%.2f-%.2f" [expr {$middle + 30}] [expr {$middle + 330}]]
set_io_pin_constraint -pin_names $ports(test) \
    -region [format "bottom:%.2f-%.2f" [expr {$middle - 230}] [expr {$middle - 30}]]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 2 \
    -min_distance_in_tracks

save_stage pins
