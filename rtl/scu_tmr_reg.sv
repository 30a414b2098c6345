// =============================================================================
// scu_tmr_reg.sv      Triplicated register with majority vote
// =============================================================================

module scu_tmr_reg #(
  parameter int          WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic             mismatch
);

  (* keep *) logic [WIDTH-1:0] copy_a;
  (* keep *) logic [WIDTH-1:0] copy_b;
  (* keep *) logic [WIDTH-1:0] copy_c;

  // every copy reloads each cycle, so an upset lasts one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_a <= RESET_VALUE;
      copy_b <= RESET_VALUE;
      copy_c <= RESET_VALUE;
    end else begin
      copy_a <= d;
      copy_b <= d;
      copy_c <= d;
    end
  end

  assign q        = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);
  assign mismatch = (copy_a != copy_b) || (copy_a != copy_c);

endmodule
