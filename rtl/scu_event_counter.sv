// =============================================================================
// scu_event_counter.sv   Saturating event counter with clear
// =============================================================================

module scu_event_counter #(
  parameter int WIDTH     = 16,
  parameter int INC_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [INC_WIDTH-1:0] increment,
  output logic [WIDTH-1:0]     count
);

  logic           count_clk;
  logic [WIDTH:0] sum;

  scu_clock_gate u_cg_count (
    .clk       (clk),
    .enable    (clear || (increment != '0)),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  assign sum = {1'b0, count} + {{(WIDTH+1-INC_WIDTH){1'b0}}, increment};

  // clear wins over an event in the same cycle
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
