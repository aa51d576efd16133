// Trace record fields and the malformed-record check
module cmc_tracker_decode
  import cmc_pkg::*;
(
  input  logic [REC_W-1:0] record,
  output logic [1:0]       kind,
  output logic [1:0]       size,
  output logic [47:0]      addr,
  output logic [63:0]      data,
  output logic             hit,
  output logic [1:0]       hit_way,
  output logic [1:0]       victim,
  output logic             writeback,
  output logic [3:0]       state,
  output logic [15:0]      stamp,
  output logic             malformed
);

  logic kind_bad;
  logic snoop;
  logic align_bad;
  logic data_bad;
  logic snoop_bad;
  logic outcome_bad;
  logic state_bad;

  assign kind = record[1:0];
  assign size = record[4:3];
  assign addr = record[52:5];
  assign data = record[116:53];
  assign hit = record[117];
  assign hit_way = record[119:118];
  assign victim = record[121:120];
  assign writeback = record[122];
  assign state = record[126:123];
  assign stamp = record[142:127];

  // Kind and reserved bits
  assign kind_bad = record[2] | (|record[191:143]);
  assign snoop = (kind == KIND_DOWNGRADE[1:0]) | (kind == KIND_INVALIDATE[1:0]);

  // Loads and stores
  always_comb begin
    case (size)
      2'd0: align_bad = 1'b0;
      2'd1: align_bad = addr[0];
      2'd2: align_bad = |addr[1:0];
      default: align_bad = |addr[2:0];
    endcase
  end

  always_comb begin
    case (size)
      2'd0: data_bad = |data[63:8];
      2'd1: data_bad = |data[63:16];
      2'd2: data_bad = |data[63:32];
      default: data_bad = 1'b0;
    endcase
  end

  // Downgrades and invalidates
  assign snoop_bad = (|size) | (|data) | (|addr[5:0]) | (|victim);

  // Reported outcome
  assign outcome_bad = (hit & (|victim)) | (~hit & (|hit_way));
  assign state_bad = (state[1:0] == ST_PENDING) | (state[3] & (state[1:0] == ST_INVALID)) | (~state[3] & ((state[1:0] != ST_INVALID) | state[2]));

  assign malformed = kind_bad | (snoop ? snoop_bad : (align_bad | data_bad)) | outcome_bad | state_bad;

endmodule
