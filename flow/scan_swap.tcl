# =============================================================================
# scan_swap.tcl       Every flip-flop replaced by its scan twin
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage pdn

set block     [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_en   [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Flip-flops
# -----------------------------------------------------------------------------

# The swap is done on the database, because the scan replacement command
# crashes on this kit once the grid exists. Each flip-flop is rebuilt under
# its own name with its nets, and SCD stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_flop $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Gates that synthesis inferred have their test enable tied off; scan shift
# needs every gate open, so each one is moved onto scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL" && [[$enable getNet] getName] eq [$scan_en getName]} continue
    $enable disconnect
    $enable connect $scan_en
    incr gates
}

global_connect

set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_sdfrbpq_1"} { incr flops }
    if {[regexp {^sg13g2_dfrbp} [$master getName]]} { incr plain }
}
puts "scan_swap: $swapped flip-flops swapped, $gates clock gates moved onto scan_en"
puts "scan_swap: $flops scan flip-flops, $plain plain flip-flops left"
if {$plain > 0} {
    error "scan_swap: plain flip-flops remain"
}

save_stage scan_swap
