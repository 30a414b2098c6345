// =============================================================================
// scu_secded72_check.sv  SEC-DED check and correction of a 72-bit beat
// =============================================================================

module scu_secded72_check (
  input  logic [71:0] beat,
  output logic [71:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [71:0] codeword;
  logic [71:0] fixed;
  logic [6:0]  syndrome;
  logic        parity_error;

  // Codeword position of each pin. Check bit c[i] sits at position 2**i,
  // the overall parity at position 0 and the data bits fill the rest in order.
  function automatic int position_of(input int pin);
    int data_bit;
    int pos;
    if (pin == 71) begin
      return 0;
    end
    if (pin >= 64) begin
      return 1 << (pin - 64);
    end
    data_bit = -1;
    pos      = 2;
    while (data_bit < pin) begin
      pos = pos + 1;
      if ((pos & (pos - 1)) != 0) begin
        data_bit = data_bit + 1;
      end
    end
    return pos;
  endfunction

  // Pins to positions
  always_comb begin
    for (int pin = 0; pin < 72; pin++) begin
      codeword[position_of(pin)] = beat[pin];
    end
  end

  // Syndrome and overall parity
  always_comb begin
    syndrome = '0;
    for (int pos = 1; pos < 72; pos++) begin
      for (int i = 0; i < 7; i++) begin
        if (pos[i]) begin
          syndrome[i] = syndrome[i] ^ codeword[pos];
        end
      end
    end
  end

  assign parity_error = ^codeword;

  // A syndrome beyond position 71 cannot come from one flipped bit
  assign single_error = parity_error & (syndrome < 7'd72);
  assign double_error = (~parity_error & (syndrome != 7'd0)) | (parity_error & (syndrome >= 7'd72));

  // Flip the bit the syndrome points at
  always_comb begin
    for (int pos = 0; pos < 72; pos++) begin
      fixed[pos] = codeword[pos] ^ (single_error & (syndrome == pos[6:0]));
    end
  end

  // Positions back to pins
  always_comb begin
    for (int pin = 0; pin < 72; pin++) begin
      corrected[pin] = fixed[position_of(pin)];
    end
  end

endmodule
