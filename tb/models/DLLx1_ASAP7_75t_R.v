// Behavioural model of the ASAP7 low-transparent latch (DLLx1_ASAP7_75t_R)
module DLLx1_ASAP7_75t_R (Q, CLK, D);
  output reg Q;
  input CLK;
  input D;

  // Open while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end
  /* verilator lint_on LATCH */

endmodule
