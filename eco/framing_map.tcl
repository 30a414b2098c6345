# =============================================================================
# framing_map.tcl     Framing check mapped onto spare cells
# =============================================================================

set ::corners {slow fast}
set ::clock_tree_built 1
set ::routed_timing 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_TOOL_HOOKS)/route.tcl
source $::env(ECO_DIR)/framing_common.tcl
load_stage start

set block   [ord::get_db_block]
set reports $::build/map
file mkdir $reports

# -----------------------------------------------------------------------------
# Timing of the 1.1 database
# -----------------------------------------------------------------------------

time_routed load_framing_timing
report_slacks "framing start"

# -----------------------------------------------------------------------------
# Spare cells and rewired pins
# -----------------------------------------------------------------------------

# Net names in the table are those of the 1.1 database. Every row moves one
# pin onto a net, and a net that the database lacks is made. The output nets
# of the spare flip-flops take the names of the patched RTL's registers.
set rows [read_spare_table $::env(FRAMING_TABLE)]
set touched {}
set renamed 0
set connected 0

# A register output keeps its net and loads, under the RTL's name, so the
# renames go first.
foreach row $rows {
    lassign $row inst_name pin net_name
    if {$pin ne "Q"} continue
    set net [[[$block findInst $inst_name] findITerm Q] getNet]
    if {[$block findNet $net_name] ne "NULL"} { error "framing map: net $net_name exists" }
    $net rename $net_name
    lappend touched $net_name
    incr renamed
}

foreach row $rows {
    lassign $row inst_name pin net_name
    if {$pin eq "Q"} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "framing map: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "framing map: no pin $inst_name/$pin" }
    set old [$iterm getNet]

    # Spare gates are dont_touch from placement on; the flag is lifted only
    # for the edit and set again below.
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch false
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} continue
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    lappend touched $net_name
    incr connected
}
set touched [lsort -unique $touched]
puts [format "framing map: %d pins connected, %d register nets renamed, %d nets touched" \
    $connected $renamed [llength $touched]]

# A spare input left on a tie cell is fine; a net left with no driver or
# no load is not.
set faults 0
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1 || ($loads == 0 && ![string match spare_*_tie*_low $name])} {
        puts "framing map: net $name has $drivers drivers and $loads loads"
        incr faults
    }
}
if {$faults} { error "framing map: $faults nets badly driven" }

set file [open $reports/touched_nets.txt w]
puts $file [join $touched "\n"]
close $file

save_stage map
