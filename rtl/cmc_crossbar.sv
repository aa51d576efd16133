// Crossbar register under one bank (E2)
module cmc_crossbar
  import cmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [1:0]   command,
  input  logic [149:0] lane0,
  input  logic [149:0] lane1,
  input  logic [149:0] operation,

  input  logic         inject,
  input  logic [1:0]   inject_way,
  input  logic [6:0]   inject_a,
  input  logic [6:0]   inject_b,

  output logic         req_valid,
  output logic [149:0] request,
  output logic [1:0]   req_inj_way,
  output logic [6:0]   req_inj_a,
  output logic [6:0]   req_inj_b
);

  logic         request_clk;
  logic         issue;
  logic [149:0] picked;

  assign issue = (command != CMD_NONE);

  always_comb begin
    case (command)
      CMD_LANE1: picked = lane1;
      CMD_OP: picked = operation;
      default: picked = lane0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  // Request fields, loaded only with an operation
  cmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= picked;
    req_inj_way <= inject ? inject_way : 2'd0;
    req_inj_a <= inject ? inject_a : 7'd0;
    req_inj_b <= inject ? inject_b : 7'd0;
  end

endmodule
