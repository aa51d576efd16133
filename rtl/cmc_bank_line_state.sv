// Line state and PLRU flops of the bank's 64 sets
module cmc_bank_line_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  read_set,
  output logic [14:0] read_state,
  input  logic        write_enable,
  input  logic [5:0]  write_set,
  input  logic [14:0] write_state
);

  // Set layout: way w in bits 3w+2 to 3w as {dirty, state[1:0]}, PLRU in bits 14 to 12.
  // The valid bit is not stored, because it is 1 exactly for SHARED and EXCLUSIVE.
  logic [63:0][14:0] set_state;

  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if (!rst_n) begin
        set_state[set] <= '0;
      end
      else if (write_enable && write_set == 6'(set)) begin
        set_state[set] <= write_state;
      end
    end
  end

  assign read_state = set_state[read_set];

endmodule
