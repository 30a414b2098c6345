# =============================================================================
# netlist.tcl         Layout netlist without scan outputs, for eqcheck
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(EQCHECK_STAGE)

# The scan outputs exist only once the chains are stitched, so they are
# taken off this copy as they are taken off the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQCHECK_NETLIST)
