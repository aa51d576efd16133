// Mirror of one bank's data write buffers and fill-row buffer.
// The write buffers are rebuilt each cycle from the previous slot of the bank,
// which the issue registers still hold, so a store that is waiting sees exactly
// what the bank will hold at its E7. A beat loaded at E7 of one slot counts as
// full at E6 of the next slot, the same edge, and drains there if that slot
// leaves the macro free. A FILL or EVICT discards a buffered beat of its way in
// the bank, but we keep it here until a free slot drains it: the way of a
// buffered beat is the shadow's, which we don't know, and keeping it can only
// delay a store.
module cmc_tracker_mirror
  import cmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Previous slot of this bank
  input  logic        prev_valid,
  input  logic [2:0]  prev_op,
  input  logic [1:0]  prev_kind,
  input  logic [5:0]  prev_set,
  input  logic [33:0] prev_tag,
  input  logic [1:0]  prev_beat,

  // Candidates for this slot: the oldest record or a data operation, and
  // the second record
  input  logic [1:0]  cand_store,
  input  logic [5:0]  cand_set [2],
  input  logic [33:0] cand_tag [2],
  input  logic [1:0]  cand_beat [2],
  input  logic [1:0]  cand_issue,
  output logic [1:0]  cand_ok,

  // Fill-row buffer
  input  logic [5:0]  fill_set,
  input  logic [1:0]  fill_way,
  output logic        fill_parked,
  output logic        fill_ready,
  input  logic [5:0]  query_set [2],
  input  logic [1:0]  query_way [2],
  output logic [1:0]  park_ok,
  input  logic        park_go,
  input  logic [5:0]  park_set,
  input  logic [1:0]  park_way,
  input  logic        unpark_go
);

  logic        buffer_full [4];
  logic [5:0]  buffer_set [4];
  logic [33:0] buffer_tag [4];
  logic        prev_skip;
  logic [1:0]  cand_skip;

  logic        prev_data_read;
  logic        prev_store;
  logic        prev_line_op;
  logic [3:0]  prev_uses;
  logic [3:0]  prev_loads;
  logic        slot_full [4];
  logic [5:0]  slot_set [4];
  logic [33:0] slot_tag [4];

  logic [3:0]  park_valid;
  logic [5:0]  park_row_set [4];
  logic [1:0]  park_row_way [4];
  logic [1:0]  park_age [4];
  logic [3:0]  park_free_first;

  // Previous slot
  assign prev_data_read = prev_valid & ((prev_op == OP_ACCESS) | (prev_op == OP_DATA)) & ~prev_kind[1];
  assign prev_store = prev_data_read & (prev_kind == KIND_STORE[1:0]);
  assign prev_line_op = prev_valid & ((prev_op == OP_FILL) | (prev_op == OP_EVICT));

  for (genvar beat = 0; beat < 4; beat++) begin : g_buffer
    assign prev_uses[beat] = prev_line_op | (prev_data_read & (prev_beat == 2'(beat)) & ~prev_skip);
    assign prev_loads[beat] = prev_store & (prev_beat == 2'(beat));

    // Buffer as E6 of this slot sees it
    assign slot_full[beat] = prev_loads[beat] | (prev_uses[beat] & buffer_full[beat]);
    assign slot_set[beat] = prev_loads[beat] ? prev_set : buffer_set[beat];
    assign slot_tag[beat] = prev_loads[beat] ? prev_tag : buffer_tag[beat];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_full[beat] <= 1'b0;
      end else begin
        buffer_full[beat] <= slot_full[beat];
      end
    end

    always_ff @(posedge clk) begin
      buffer_set[beat] <= slot_set[beat];
      buffer_tag[beat] <= slot_tag[beat];
    end
  end

  // Store checks
  // A buffer that the previous slot loads holds the previous slot's line, so
  // one compare with that line serves both the read skip and the buffer check.
  for (genvar cand = 0; cand < 2; cand++) begin : g_check
    logic prev_line;
    logic buffer_line;
    logic beat_loaded;
    logic beat_held;

    assign prev_line = (prev_set == cand_set[cand]) & (prev_tag == cand_tag[cand]);
    assign buffer_line = (buffer_set[cand_beat[cand]] == cand_set[cand]) & (buffer_tag[cand_beat[cand]] == cand_tag[cand]);
    assign beat_loaded = prev_loads[cand_beat[cand]];
    assign beat_held = prev_uses[cand_beat[cand]] & buffer_full[cand_beat[cand]];
    assign cand_skip[cand] = cand_store[cand] & prev_data_read & prev_line & (prev_beat == cand_beat[cand]);
    assign cand_ok[cand] = ~cand_store[cand] | cand_skip[cand] | (~beat_loaded & (~beat_held | buffer_line));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_skip <= 1'b0;
    end else begin
      prev_skip <= |(cand_issue & cand_skip);
    end
  end

  // Fill-row entries
  always_comb begin
    fill_parked = 1'b0;
    fill_ready = 1'b0;
    park_ok = {2{~&park_valid}};
    for (int row = 0; row < 4; row++) begin
      if (park_valid[row] & (park_row_set[row] == fill_set) & (park_row_way[row] == fill_way)) begin
        fill_parked = 1'b1;
        fill_ready = fill_ready | (park_age[row] == 2'd2);
      end
      for (int query = 0; query < 2; query++) begin
        if (park_valid[row] & (park_row_set[row] == query_set[query]) & (park_row_way[row] == query_way[query])) begin
          park_ok[query] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    park_free_first = 4'd0;
    for (int row = 3; row >= 0; row--) begin
      if (~park_valid[row]) begin
        park_free_first = 4'd0;
        park_free_first[row] = 1'b1;
      end
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_valid[row] <= 1'b0;
        park_age[row] <= 2'd0;
      end else if (park_go & park_free_first[row]) begin
        park_valid[row] <= 1'b1;
        park_age[row] <= 2'd0;
      end else begin
        if (unpark_go & (park_row_set[row] == fill_set) & (park_row_way[row] == fill_way)) begin
          park_valid[row] <= 1'b0;
        end
        if (park_age[row] != 2'd2) begin
          park_age[row] <= park_age[row] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (park_go & park_free_first[row]) begin
        park_row_set[row] <= park_set;
        park_row_way[row] <= park_way;
      end
    end
  end

endmodule
