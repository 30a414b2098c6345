# =============================================================================
# pins.tcl            Port placement by edge, channel and bit
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage macros

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# -----------------------------------------------------------------------------
# Ports by interface and channel
# -----------------------------------------------------------------------------

# A port's signal keeps the order in which the netlist declares it, and a
# bus runs from bit 0.
set netlist [open $::env(FLOW_NETLIST)]
set header ""
while {[gets $netlist line] >= 0} {
    append header $line
    if {[string match "*);*" $line] && [string match "*module scu*" $header]} break
}
close $netlist
if {![regexp {module scu\s*\(([^)]*)\)} $header -> declared]} {
    error "pins: no port list in $::env(FLOW_NETLIST)"
}
set order 0
foreach base [split [string map {" " ""} $declared] ","] {
    set first($base) [incr order]
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
    if {$bit eq ""} { set bit 0 }
    if {![info exists first($base)]} { error "pins: $name is not declared in the netlist" }
    if {[regexp {^(core\d|mem)_(req|snp|rsp|wd|rd)_} $name -> interface channel]} {
    } elseif {[regexp {^axi_(aw|ar|w|b|r)} $name -> channel]} {
        set interface axi
    } elseif {$name eq "irq_err"} {
        set interface axi
        set channel irq
    } elseif {$name in {clk_core clk_axi rst_core_n rst_axi_n}} {
        set interface clock
        set channel clock
    } elseif {[regexp {^(scan_en|test_mode|scan_in|scan_out)$} $base]} {
        set interface test
        set channel $base
    } else {
        error "pins: no edge for $name"
    }
    lappend ports($interface,$channel) [list $first($base) $bit $name]
}

proc channel_pins {interface channels} {
    set names {}
    foreach channel $channels {
        if {![info exists ::ports($interface,$channel)]} {
            error "pins: $interface has no $channel channel"
        }
        set sorted [lsort -integer -index 1 $::ports($interface,$channel)]
        lappend names [lmap entry [lsort -integer -index 0 $sorted] { lindex $entry 2 }]
    }
    return $names
}

# -----------------------------------------------------------------------------
# Positions on the routing tracks
# -----------------------------------------------------------------------------

proc track_coordinates {layer axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {$axis eq "y"} { $grid getGridY } else { $grid getGridX }
}

# Each group is laid out from its start along the edge, one pin every
# pitch tracks and a gap of pitch tracks more between channels. The group
# is centred on the given point.
proc place_group {groups layers axis centre pitch edge_position pin_size direction} {
    set tracks [track_coordinates [lindex $layers 0] $axis]
    set count 0
    foreach names $groups { incr count [llength $names] }
    set span [expr {($count - 1 + [llength $groups] - 1) * $pitch}]
    set start [expr {round($centre * $::dbu)}]
    set index 0
    while {$index < [llength $tracks] && [lindex $tracks $index] < $start} { incr index }
    set index [expr {$index - $direction * $span / 2}]

    set placed 0
    foreach names $groups {
        foreach name $names {
            if {$index < 0 || $index >= [llength $tracks]} {
                error "pins: $name falls off the edge"
            }
            set along [expr {double([lindex $tracks $index]) / $::dbu}]
            set layer [lindex $layers [expr {$placed % [llength $layers]}]]
            if {$axis eq "y"} {
                set location [list $edge_position $along]
            } else {
                set location [list $along $edge_position]
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size
            incr index [expr {$direction * $pitch}]
            incr placed
        }
        incr index [expr {$direction * $pitch}]
    }
    return $placed
}

set west  0.36
set east  [expr {$die_width - 0.36}]
set south 0.36
set side_pin  {0.72 0.2}
set south_pin {0.2 0.72}

# -----------------------------------------------------------------------------
# West edge: core ports, core 0 at the north end
# -----------------------------------------------------------------------------

# Within its eighth a core's channels run from north to south in interface
# order, every bus from bit 0 at its north end.
set eighth [expr {$die_height / 8}]
for {set core 0} {$core < 8} {incr core} {
    set centre [expr {$die_height - ($core + 0.5) * $eighth}]
    place_group [channel_pins core$core {req snp rsp wd rd}] Metal3 y $centre 3 $west \
        $side_pin -1
}

# -----------------------------------------------------------------------------
# East edge: memory link in the middle third
# -----------------------------------------------------------------------------

place_group [channel_pins mem {req wd rd}] Metal3 y [expr {$die_height / 2}] 8 $east \
    $side_pin -1

# -----------------------------------------------------------------------------
# South edge: clocks and resets at the middle, control east, test west
# -----------------------------------------------------------------------------

# Pins alternate between Metal2 and Metal4 along the south edge, every bus
# from bit 0 at its west end.
set middle [expr {$die_width / 2}]
place_group [channel_pins clock clock] {Metal2 Metal4} x $middle 10 $south $south_pin 1
place_group [channel_pins axi {aw w b ar r irq}] {Metal2 Metal4} x [expr {$middle + 180}] 2 \
    $south $south_pin 1
place_group [channel_pins test {scan_en test_mode scan_in scan_out}] {Metal2 Metal4} x \
    [expr {$middle - 130}] 2 $south $south_pin 1

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        puts "pins: [$bterm getName] has no pin"
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports unplaced"
}

save_stage pins
