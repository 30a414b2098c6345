// =============================================================================
// scu_reset_sync.sv   Reset synchronizer with test bypass
// =============================================================================

module scu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // asserted at once, released after two edges
  scu_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // scan drives the raw reset so every reset pin is controllable
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
