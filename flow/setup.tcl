# =============================================================================
# setup.tcl           Libraries and checkpoints shared by the stages
# =============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(FLOW_BUILD)
set macros   {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Libraries at the slow corner
# -----------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------

proc load_stage {stage} {
    read_db $::build/$stage/scu.odb
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/scu.odb
    write_def $::build/$stage/scu.def
    write_verilog $::build/$stage/scu.v
}

proc load_timing {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}
