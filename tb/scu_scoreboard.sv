// =============================================================================
// scu_scoreboard.sv   Per-cycle coherence, reset and framing checks
// =============================================================================

`timescale 1ns/1ps

module scu_scoreboard
  import scu_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] req_ready,
  input  logic       mem_rd_credit,
  input  logic       mem_rd_valid,
  input  logic       mem_rd_last
);

  // Directory clear time after rst_core_n, in cycles
  localparam int CLEAR_CYCLES = 512;

  int     since_release;
  bit     ready_seen;
  int     initial_credits;
  int     ready_cycle;

  // Cycle count advances on the falling edge, so every rising-edge process
  // of the bench reads the same value
  always @(negedge clk) begin
    cycle++;
    check_swmr();
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release   = 0;
      ready_seen      = 0;
      initial_credits = 0;
      ready_cycle     = 1 << 30;
      framing_clear(1);
    end else begin
      since_release++;
      if (mem_rd_valid)
        framing_beat(mem_rd_last);
      if (mem_rd_credit && since_release <= ready_cycle + 24)
        initial_credits++;
      if (!ready_seen && req_ready != 0) begin
        ready_seen  = 1;
        ready_cycle = since_release;
        if (since_release < CLEAR_CYCLES)
          tb_error($sformatf("core ports ready %0d cycles after reset, before the directory clear", since_release));
        else
          tb_note($sformatf("core ports ready %0d cycles after reset", since_release));
        if (req_ready != 8'hFF)
          tb_note($sformatf("first ready cycle has ready on cores %b only", req_ready));
      end
      if (!ready_seen && since_release > CLEAR_CYCLES + 200) begin
        tb_error("core ports not ready 700 cycles after reset");
        ready_seen  = 1;
        ready_cycle = since_release;
      end
      if (ready_seen && since_release == ready_cycle + 24 && initial_credits != 8)
        tb_error($sformatf("block returned %0d read-data credits after the directory clear, not 8", initial_credits));
    end
  end

  initial ready_cycle = 1 << 30;

endmodule
