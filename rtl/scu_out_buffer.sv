// =============================================================================
// scu_out_buffer.sv   Output register with a second entry behind it
// =============================================================================

module scu_out_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             push;
  logic             out_free;
  logic             out_load;
  logic             hold_load;
  logic             hold_valid_next;
  logic             out_clk;
  logic             hold_clk;

  // The pin's ready only gates the output register's load
  assign push      = in_valid & in_ready;
  assign out_free  = ~out_valid | out_ready;
  assign out_load  = out_free & (hold_valid | push);
  assign hold_load = push & ~out_free;

  assign hold_valid_next = (hold_valid & ~out_free) | hold_load;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      hold_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= hold_valid | push | ~out_free;
      hold_valid <= hold_valid_next;
      in_ready   <= ~hold_valid_next;
    end
  end

  // Entry clocks
  scu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  scu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= hold_valid ? hold_data : in_data;
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else begin
      hold_data <= in_data;
    end
  end

endmodule
