// =============================================================================
// scu_secded31_decode.sv  SEC-DED check and correction of one entry
// =============================================================================

module scu_secded31_decode (
  input  logic [30:0] code,
  output logic [30:0] fixed,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [4:0]  syndrome;
  logic        parity_error;
  logic [30:0] flip;

  // syndrome over data and check bits
  always_comb begin
    int position;
    int bit_index;
    syndrome = code[29:25];
    position = 1;
    for (bit_index = 0; bit_index < 25; bit_index++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int i = 0; i < 5; i++) begin
        if (position[i]) begin
          syndrome[i] = syndrome[i] ^ code[bit_index];
        end
      end
    end
  end

  assign parity_error = ^code;

  // bit to flip for each syndrome value
  always_comb begin
    int position;
    int bit_index;
    flip     = '0;
    position = 1;
    for (bit_index = 0; bit_index < 25; bit_index++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      flip[bit_index] = parity_error && (syndrome == 5'(position));
    end
    for (int i = 0; i < 5; i++) begin
      flip[25 + i] = parity_error && (syndrome == 5'(1 << i));
    end
    flip[30] = parity_error && (syndrome == 5'd0);
  end

  // syndrome 31 names no position and counts as a multiple error
  assign corrected     = parity_error && (syndrome != 5'd31);
  assign uncorrectable = (!parity_error && (syndrome != 5'd0)) || (parity_error && (syndrome == 5'd31));
  assign fixed         = code ^ flip;

endmodule
