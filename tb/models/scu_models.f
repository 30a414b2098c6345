// =============================================================================
// scu_models.f        Kit cell and SRAM models for RTL simulation
// =============================================================================
+define+FUNCTIONAL
tb/models/sg13g2_slgcp_1.v
-y $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
