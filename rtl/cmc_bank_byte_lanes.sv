// Access data placed on the byte lanes of a 16-byte beat
module cmc_bank_byte_lanes (
  input  logic [63:0]  data,
  input  logic [3:0]   offset,
  input  logic [1:0]   size,
  output logic [127:0] lane_data,
  output logic [15:0]  lane_enable
);

  // The offset is a multiple of the size, so byte offset + i of the beat is the lane whose
  // low address bits equal i
  logic [2:0] low_mask;

  always_comb begin
    case (size)
      2'd0: low_mask = 3'b000;
      2'd1: low_mask = 3'b001;
      2'd2: low_mask = 3'b011;
      default: low_mask = 3'b111;
    endcase
  end

  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    localparam logic [3:0] LANE = 4'(lane);
    logic [2:0] byte_index;
    assign byte_index = LANE[2:0] & low_mask;
    assign lane_data[8*lane +: 8] = data[{byte_index, 3'b000} +: 8];
    assign lane_enable[lane] = ((LANE ^ offset) & {1'b1, ~low_mask}) == 4'd0;
  end

endmodule
