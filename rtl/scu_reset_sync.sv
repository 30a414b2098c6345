// =============================================================================
// scu_reset_sync.sv   Reset synchronizer with test bypass
// =============================================================================

module scu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_timed_out_n
);

  logic synced_n;
  logic timed_n;

  // asserted at once, released after two edges
  scu_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // The same reset two edges later, asserted as well as released at a clock
  // edge, for registers that another clock samples
  scu_sync #(.RESET_VALUE(1'b0)) u_timed_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (synced_n),
    .q     (timed_n)
  );

  // scan drives the raw reset so every reset pin is controllable
  assign rst_out_n       = test_mode ? rst_in_n : synced_n;
  assign rst_timed_out_n = test_mode ? rst_in_n : timed_n;

endmodule
