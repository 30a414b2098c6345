// =============================================================================
// scu_tb.f            Testbench sources in compile order
// =============================================================================
tb/scu_tb_pkg.sv
tb/scu_core_agent.sv
tb/scu_memory_model.sv
tb/scu_axi_master.sv
tb/scu_scoreboard.sv
tb/scu_tb.sv
