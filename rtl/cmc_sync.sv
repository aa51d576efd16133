// Two-flop synchronizer for one bit
module cmc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= data_in;
    data_out <= stage;
  end

endmodule
