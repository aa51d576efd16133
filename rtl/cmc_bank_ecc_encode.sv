// SEC-DED code word of a 34-bit tag
module cmc_bank_ecc_encode (
  input  logic [33:0] tag,
  output logic [40:0] code
);

  // Hamming position of tag bit index: the positions 1 to 40 that are not powers of
  // two, in rising order
  function automatic logic [5:0] tag_position(int index);
    int count;
    tag_position = '0;
    count = 0;
    for (int position = 1; position <= 40; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          tag_position = 6'(position);
        end
        count++;
      end
    end
  endfunction

  logic [33:0][5:0] terms;
  logic [5:0]       check;

  for (genvar index = 0; index < 34; index++) begin : positions
    localparam logic [5:0] POSITION = tag_position(index);
    assign terms[index] = tag[index] ? POSITION : 6'd0;
  end

  always_comb begin
    check = '0;
    for (int index = 0; index < 34; index++) begin
      check = check ^ terms[index];
    end
  end

  assign code[33:0] = tag;
  assign code[39:34] = check;
  assign code[40] = ^{tag, check};

endmodule
