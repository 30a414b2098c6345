# =============================================================================
# synth.tcl           Synthesis of the snoop interconnect
# =============================================================================

set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Every register maps to sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1
# replaces it after the floorplan. Latches, three-state cells, plain clock
# gates and hold delay cells are not wanted from synthesis.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdf*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlygate*
}

# -----------------------------------------------------------------------------
# Registers and clock gates
# -----------------------------------------------------------------------------

# The triplicated copies are equal from reset on and must all survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

# The memory link's receive slots and line tags keep their data enables, so
# that no link input ends on a gate enable in its arrival cycle.
set_clock_gating -except {u_mem_link.g_rx[*].data_q u_mem_link.g_rx_line[*].tag_q}
set_reset_inputs {rst_core_n rst_axi_n}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top scu {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# At the default effort the clock is missed by about 4% in the estimate of
# the layout, and layout then buys the rest with repair buffers. The high
# effort meets it, and synthesis gives the slack beyond it to area. Builds of
# nearly equal RTL differ by up to 11,000 um2, so four are made from other
# seeds and the best by the estimate is kept.
synthesize -effort high -tries 4 -stages $out_dir/stages
write_hints $out_dir/hints

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist $out_dir/scu.v
report_results       > $out_dir/results.rpt
report_cell_usage    > $out_dir/cells.rpt
report_design_area   > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
