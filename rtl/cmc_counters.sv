// Event counters, 48 bits, indexed as the CNTi registers
module cmc_counters (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       bank_hit,
  input  logic [3:0]       bank_miss,
  input  logic [3:0]       bank_fill,
  input  logic [3:0]       bank_evict,
  input  logic [3:0]       bank_ecc,
  input  logic [1:0]       access,
  input  logic [2:0]       mismatch,
  input  logic             log_dropped,

  output logic [7:0][47:0] count
);

  logic [7:0][2:0] increment;

  function automatic logic [2:0] ones(input logic [3:0] pulses);
    ones = {2'b00, pulses[0]} + {2'b00, pulses[1]} + {2'b00, pulses[2]} + {2'b00, pulses[3]};
  endfunction

  // Pulse sums are registered first, because the banks' pulses come from across the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, access};
      increment[1] <= ones(bank_hit);
      increment[2] <= ones(bank_miss);
      increment[3] <= ones(bank_fill);
      increment[4] <= ones(bank_evict);
      increment[5] <= mismatch;
      increment[6] <= ones(bank_ecc);
      increment[7] <= {2'b00, log_dropped};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        count[i] <= count[i] + {45'd0, increment[i]};
      end
    end
  end

endmodule
