// =============================================================================
// scu_skid_buffer.sv  Two-entry input skid buffer with registered ready
// =============================================================================

module scu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             skid_load;
  logic             head_valid_next;
  logic             skid_valid_next;
  logic             head_clk;
  logic             skid_clk;

  // Handshakes
  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_ready;

  // The head takes the skid entry first, else the pins
  assign head_load       = (pop | ~out_valid) & (skid_valid | push);
  assign skid_load       = push & out_valid & ~pop;
  assign head_valid_next = skid_valid | push | (out_valid & ~pop);
  assign skid_valid_next = (skid_valid & ~pop) | skid_load;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= enable & ~skid_valid_next;
    end
  end

  // Entry clocks
  scu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  scu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
