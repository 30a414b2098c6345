// =============================================================================
// scu_secded31_encode.sv  SEC-DED encoder of one directory entry
// =============================================================================

module scu_secded31_encode (
  input  logic [24:0] data,
  output logic [30:0] code
);

  logic [4:0] check;

  // check bit i covers every data position whose index has bit i set
  always_comb begin
    int position;
    int bit_index;
    check    = '0;
    position = 1;
    for (bit_index = 0; bit_index < 25; bit_index++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int i = 0; i < 5; i++) begin
        if (position[i]) begin
          check[i] = check[i] ^ data[bit_index];
        end
      end
    end
  end

  assign code[24:0]  = data;
  assign code[29:25] = check;
  assign code[30]    = ^{check, data};

endmodule
