// =============================================================================
// scu_scrubber.sv     Background walk of the snoop filter
// =============================================================================

module scu_scrubber (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic        scrub_enable,

  // Scrub read offer to global bus
  output logic        scrub_valid,
  output logic [9:0]  scrub_set,
  input  logic        scrub_ready,

  // Corrections found by scrub reads
  input  logic        scrub_ce,
  output logic [15:0] scrub_corrected
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_set       <= '0;
      scrub_corrected <= '0;
    end else begin
      if (scrub_valid && scrub_ready) begin
        scrub_set <= scrub_set + 10'd1;
      end
      if (scrub_ce && (scrub_corrected != 16'hffff)) begin
        scrub_corrected <= scrub_corrected + 16'd1;
      end
    end
  end

  assign scrub_valid = init_done && scrub_enable;

endmodule
