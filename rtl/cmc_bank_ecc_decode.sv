// SEC-DED check and correction of one way's code word
module cmc_bank_ecc_decode (
  input  logic [40:0] code,
  output logic [40:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Hamming position of code word bit index. Tags fill the non-powers of two and c0 to
  // c5 sit at 1 to 32. c6 (bit 40) gets position 0, so a zero syndrome flips it.
  function automatic logic [5:0] code_position(int index);
    int count;
    code_position = '0;
    count = 0;
    for (int position = 1; position <= 40; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          code_position = 6'(position);
        end
        count++;
      end
    end
    if (index >= 34 && index < 40) begin
      code_position = 6'(1 << (index - 34));
    end
  endfunction

  logic [39:0][5:0] terms;
  logic [5:0]       syndrome;
  logic             parity_error;

  for (genvar index = 0; index < 40; index++) begin : positions
    localparam logic [5:0] POSITION = code_position(index);
    assign terms[index] = code[index] ? POSITION : 6'd0;
  end

  always_comb begin
    syndrome = '0;
    for (int index = 0; index < 40; index++) begin
      syndrome = syndrome ^ terms[index];
    end
  end

  assign parity_error = ^code;

  // Flip the bit that the syndrome points at
  for (genvar index = 0; index < 41; index++) begin : flips
    localparam logic [5:0] POSITION = code_position(index);
    assign corrected[index] = code[index] ^ (parity_error && syndrome == POSITION);
  end

  // A wrong parity with a syndrome beyond position 40 has no bit to flip. Both flags are
  // then set, and the double error wins.
  assign single_error = parity_error;
  assign double_error = (!parity_error && syndrome != 6'd0) || (parity_error && syndrome > 6'd40);

endmodule
