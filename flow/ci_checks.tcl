# =============================================================================
# ci_checks.tcl       Constraint, macro and supply checks on a placement
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(CHECK_STAGE)
read_sdc $::env(CHECK_SDC)
source $::platform/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults 0

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

sta::with_output_to_variable text {check_setup -verbose}
puts $text
if {[regexp {unconstrained endpoints|missing set_input_delay|missing set_output_delay|unclocked|multiple clocks|loops} $text]} {
    puts "ci_checks: timing setup is not clean"
    incr faults
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "ci_checks: macro $name is not fixed"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
        puts "ci_checks: macro $name has orientation [$inst getOrient]"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ci_checks: macro $name leaves the core"
        incr faults
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        puts "ci_checks: macro $name is off the manufacturing grid"
        incr faults
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            puts "ci_checks: macro $name overlaps $other"
            incr faults
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "ci_checks: [expr {[llength $boxes] / 5}] macros checked"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "ci_checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
if {$open_pins} {
    puts "ci_checks: $open_pins supply pins unconnected"
    incr faults
}
# Cells of a global placement sit off the rails, so they are legalized in
# this session, which is not saved, before the grid is traced.
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "ci_checks: grid of $net: $message"
        incr faults
    }
}

puts "ci_checks: $faults faults"
if {$faults} {
    exit 1
}
