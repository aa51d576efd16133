// One bank of the shadow cache: tags, data, line state and PLRU of 64 sets
//
// The bank runs one operation per cycle from its request register (E2) to its result
// register (E7) and never stalls. The tag row is read, or written by a FILL, at E3 and
// decoded into E4. The lookup and the line state and PLRU update form the compare
// register at E5, the beat macros are accessed at E6, and the data checks and outcome
// classes form the result at E7.
module cmc_bank
  import cmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic [1:0]   req_kind,
  input  logic [1:0]   req_src,
  input  logic [15:0]  req_stamp,
  input  logic [5:0]   req_set,
  input  logic [33:0]  req_tag,
  input  logic [1:0]   req_beat,
  input  logic [3:0]   req_offset,
  input  logic [1:0]   req_size,
  input  logic [63:0]  req_data,
  input  logic [1:0]   req_way,
  input  logic         req_secondary,
  input  logic         req_park,
  input  logic         req_ride,
  input  logic         req_rep_hit,
  input  logic [1:0]   req_rep_way,
  input  logic [1:0]   req_rep_victim,
  input  logic         req_rep_wb,
  input  logic [3:0]   req_rep_state,
  input  logic [1:0]   req_inj_way,
  input  logic [6:0]   req_inj_a,
  input  logic [6:0]   req_inj_b,
  input  logic [511:0] line_data,
  output logic         rsp_valid,
  output logic [7:0]   rsp_class,
  output logic         rsp_ecc,
  output logic [15:0]  rsp_stamp,
  output logic [1:0]   rsp_src,
  output logic [29:0]  rsp_addr,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_fill,
  output logic         evt_evict,
  output logic         evt_ecc,
  input  logic         scan_en,
  // Chains are stitched on the placed database
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  // E2 request register
  // Its outputs drive the tag macro, so it runs on the free clock with req_valid as a
  // hold enable. A clock gate would put it on another branch of the tree than the macro.
  logic         e2_valid;
  logic [2:0]   e2_op;
  logic [1:0]   e2_kind;
  logic [1:0]   e2_src;
  logic [15:0]  e2_stamp;
  logic [5:0]   e2_set;
  logic [33:0]  e2_tag;
  logic [1:0]   e2_beat;
  logic [3:0]   e2_offset;
  logic [1:0]   e2_size;
  logic [63:0]  e2_data;
  logic [1:0]   e2_way;
  logic         e2_secondary;
  logic         e2_park;
  logic         e2_ride;
  logic         e2_rep_hit;
  logic [1:0]   e2_rep_way;
  logic [1:0]   e2_rep_victim;
  logic         e2_rep_wb;
  logic [3:0]   e2_rep_state;
  logic [1:0]   e2_inj_way;
  logic [6:0]   e2_inj_a;
  logic [6:0]   e2_inj_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end
    else begin
      e2_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      e2_op <= req_op;
      e2_kind <= req_kind;
      e2_src <= req_src;
      e2_stamp <= req_stamp;
      e2_set <= req_set;
      e2_tag <= req_tag;
      e2_beat <= req_beat;
      e2_offset <= req_offset;
      e2_size <= req_size;
      e2_data <= req_data;
      e2_way <= req_way;
      e2_secondary <= req_secondary;
      e2_park <= req_park;
      e2_ride <= req_ride;
      e2_rep_hit <= req_rep_hit;
      e2_rep_way <= req_rep_way;
      e2_rep_victim <= req_rep_victim;
      e2_rep_wb <= req_rep_wb;
      e2_rep_state <= req_rep_state;
      e2_inj_way <= req_inj_way;
      e2_inj_a <= req_inj_a;
      e2_inj_b <= req_inj_b;
    end
  end

  // E2 to E3

  // Tag row macro
  logic         tag_write;
  logic [163:0] write_row;
  logic [255:0] tag_write_data;
  // Bits 64w+63 to 64w+41 of each way are written zero and ignored on read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] tag_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tag_write = e2_valid && e2_op == OP_FILL;

  always_comb begin
    tag_write_data = '0;
    for (int way = 0; way < 4; way++) begin
      tag_write_data[64*way +: 41] = write_row[41*way +: 41];
    end
  end

  cmc_sram_tag u_tag (
    .clk        (clk),
    .enable     (e2_valid),
    .write      (tag_write),
    .address    (e2_set),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // E3 request register
  logic         e3_valid;
  logic [2:0]   e3_op;
  logic [1:0]   e3_kind;
  logic [1:0]   e3_src;
  logic [15:0]  e3_stamp;
  logic [5:0]   e3_set;
  logic [33:0]  e3_tag;
  logic [1:0]   e3_beat;
  logic [3:0]   e3_offset;
  logic [1:0]   e3_size;
  logic [63:0]  e3_data;
  logic [1:0]   e3_way;
  logic         e3_secondary;
  logic         e3_park;
  logic         e3_ride;
  logic         e3_rep_hit;
  logic [1:0]   e3_rep_way;
  logic [1:0]   e3_rep_victim;
  logic         e3_rep_wb;
  logic [3:0]   e3_rep_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end
    else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_op <= e2_op;
    e3_kind <= e2_kind;
    e3_src <= e2_src;
    e3_stamp <= e2_stamp;
    e3_set <= e2_set;
    e3_tag <= e2_tag;
    e3_beat <= e2_beat;
    e3_offset <= e2_offset;
    e3_size <= e2_size;
    e3_data <= e2_data;
    e3_way <= e2_way;
    e3_secondary <= e2_secondary;
    e3_park <= e2_park;
    e3_ride <= e2_ride;
    e3_rep_hit <= e2_rep_hit;
    e3_rep_way <= e2_rep_way;
    e3_rep_victim <= e2_rep_victim;
    e3_rep_wb <= e2_rep_wb;
    e3_rep_state <= e2_rep_state;
  end

  // E3 to E4

  logic e3_access;
  logic e3_data_op;
  logic e3_fill;
  logic e3_fill_read;
  logic e3_evict;
  logic e3_store;

  assign e3_access = e3_valid && e3_op == OP_ACCESS;
  assign e3_data_op = e3_valid && e3_op == OP_DATA;
  assign e3_fill = e3_valid && e3_op == OP_FILL;
  assign e3_fill_read = e3_valid && e3_op == OP_FILL_READ;
  assign e3_evict = e3_valid && e3_op == OP_EVICT;
  assign e3_store = e3_kind == KIND_STORE[1:0];

  // SEC-DED decode of all four ways
  logic [163:0]    read_row;
  logic [3:0][33:0] read_tags;
  logic [3:0]      way_corrected;
  logic [3:0]      way_double;

  for (genvar way = 0; way < 4; way++) begin : decoders
    cmc_bank_ecc_decode u_decode (
      .code         (tag_read_data[64*way +: 41]),
      .corrected    (read_row[41*way +: 41]),
      .single_error (way_corrected[way]),
      .double_error (way_double[way])
    );

    assign read_tags[way] = read_row[41*way +: 34];
  end

  // Parked rows, scratch row and the row that a FILL writes
  logic row_written;

  cmc_bank_fill_rows u_fill_rows (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_valid   (tag_write),
    .fill_set     (e2_set),
    .fill_way     (e2_way),
    .fill_tag     (e2_tag),
    .inject_way   (e2_inj_way),
    .inject_a     (e2_inj_a),
    .inject_b     (e2_inj_b),
    .write_row    (write_row),
    .park         (e3_access && e3_park),
    .scratch      (e3_fill_read),
    .load_set     (e3_set),
    .load_way     (e3_fill_read ? e3_way : e3_rep_victim),
    .read_row     (read_row),
    .load_written (row_written)
  );

  // Line state and PLRU, with the compare register's result taken while its write is
  // still one edge away
  logic        e4_valid;
  logic [5:0]  e4_set;
  logic        e5_valid;
  logic [5:0]  e5_set;
  logic [14:0] e5_state;
  logic [14:0] array_state;
  logic [14:0] e3_state;

  cmc_bank_line_state u_line_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_set     (e3_set),
    .read_state   (array_state),
    .write_enable (e5_valid),
    .write_set    (e5_set),
    .write_state  (e5_state)
  );

  assign e3_state = e5_valid && e5_set == e3_set ? e5_state : array_state;

  // A STORE after a LOAD or STORE of the same beat of the same line skips its read
  logic        e4_access;
  logic        e4_data_op;
  logic [1:0]  e4_kind;
  logic [33:0] e4_tag;
  logic [1:0]  e4_beat;
  logic        e3_skip;

  assign e3_skip = (e3_access || e3_data_op) && e3_store
                   && (e4_access || e4_data_op) && (e4_kind == KIND_LOAD[1:0] || e4_kind == KIND_STORE[1:0])
                   && e4_set == e3_set && e4_tag == e3_tag && e4_beat == e3_beat;

  // E4 registers
  logic         e4_fill;
  logic         e4_evict;
  logic         e4_ecc_corrected;
  logic         e4_ecc_double;
  logic         e4_same_set;
  logic         e4_skip;
  logic [1:0]   e4_src;
  logic [15:0]  e4_stamp;
  logic [3:0]   e4_offset;
  logic [1:0]   e4_size;
  logic [63:0]  e4_data;
  logic [1:0]   e4_way;
  logic         e4_secondary;
  logic         e4_ride;
  logic         e4_rep_hit;
  logic [1:0]   e4_rep_way;
  logic [1:0]   e4_rep_victim;
  logic         e4_rep_wb;
  logic [3:0]   e4_rep_state;
  logic [3:0][33:0] e4_way_tags;
  logic [14:0]  e4_state;
  logic [511:0] e4_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_access <= 1'b0;
      e4_data_op <= 1'b0;
      e4_fill <= 1'b0;
      e4_evict <= 1'b0;
      e4_ecc_corrected <= 1'b0;
      e4_ecc_double <= 1'b0;
      e4_same_set <= 1'b0;
      e4_skip <= 1'b0;
    end
    else begin
      e4_valid <= e3_valid;
      e4_access <= e3_access;
      e4_data_op <= e3_data_op;
      e4_fill <= e3_fill;
      e4_evict <= e3_evict;
      e4_ecc_corrected <= (e3_access || e3_data_op || e3_fill_read || e3_evict) && row_written && |way_corrected && !(|way_double);
      e4_ecc_double <= (e3_access || e3_data_op || e3_evict) && row_written && |way_double;
      // An idle slot leaves the state unchanged, so its bypass would be harmless, but its
      // set field can be unknown in a four-state simulation
      e4_same_set <= e4_valid && e4_set == e3_set;
      e4_skip <= e3_skip;
    end
  end

  always_ff @(posedge clk) begin
    e4_kind <= e3_kind;
    e4_src <= e3_src;
    e4_stamp <= e3_stamp;
    e4_set <= e3_set;
    e4_tag <= e3_tag;
    e4_beat <= e3_beat;
    e4_offset <= e3_offset;
    e4_size <= e3_size;
    e4_data <= e3_data;
    e4_way <= e3_way;
    e4_secondary <= e3_secondary;
    e4_ride <= e3_ride;
    e4_rep_hit <= e3_rep_hit;
    e4_rep_way <= e3_rep_way;
    e4_rep_victim <= e3_rep_victim;
    e4_rep_wb <= e3_rep_wb;
    e4_rep_state <= e3_rep_state;
    e4_way_tags <= read_tags;
    e4_state <= e3_state;
  end

  // Line data register, taken from the line buffer bus at E4
  logic e4_line_clk;

  cmc_clock_gate u_e4_line_clock_gate (
    .clk         (clk),
    .enable      (e3_fill || e3_evict),
    .test_enable (scan_en),
    .gated_clk   (e4_line_clk)
  );

  always_ff @(posedge e4_line_clk) begin
    e4_line <= line_data;
  end

  // E4 to E5

  // Tag compare of the corrected row
  logic [3:0] e4_match;

  for (genvar way = 0; way < 4; way++) begin : compares
    assign e4_match[way] = e4_way_tags[way] == e4_tag;
  end

  logic [14:0] lookup_state;
  logic [14:0] state_next;
  logic        hit;
  logic [1:0]  data_way;
  logic [6:0]  lookup_classes;

  // The previous slot's update to the same set is still in the compare register
  assign lookup_state = e4_same_set ? e5_state : e4_state;

  cmc_bank_lookup u_lookup (
    .access          (e4_access),
    .data            (e4_data_op),
    .fill            (e4_fill),
    .evict           (e4_evict),
    .kind            (e4_kind),
    .secondary       (e4_secondary),
    .ride            (e4_ride),
    .way             (e4_way),
    .rep_hit         (e4_rep_hit),
    .rep_way         (e4_rep_way),
    .rep_victim      (e4_rep_victim),
    .rep_wb          (e4_rep_wb),
    .rep_state       (e4_rep_state),
    .match           (e4_match),
    .state           (lookup_state),
    .state_next      (state_next),
    .hit             (hit),
    .data_way        (data_way),
    .class_hit       (lookup_classes[0]),
    .class_way       (lookup_classes[1]),
    .class_victim    (lookup_classes[2]),
    .class_writeback (lookup_classes[3]),
    .class_state     (lookup_classes[4]),
    .class_evict     (lookup_classes[5]),
    .class_fill      (lookup_classes[6])
  );

  logic       e4_load;
  logic       e4_store;
  logic       e4_beat_access;
  logic       e4_shadow_hit;
  logic [3:0] e4_use;

  assign e4_load = e4_kind == KIND_LOAD[1:0];
  assign e4_store = e4_kind == KIND_STORE[1:0];
  assign e4_beat_access = (e4_access || e4_data_op) && (e4_load || e4_store);
  assign e4_shadow_hit = e4_access && hit;

  // Macros used at E6, as the tracker's mirror computes them from the request
  for (genvar beat = 0; beat < 4; beat++) begin : uses
    assign e4_use[beat] = e4_fill || e4_evict || (e4_beat_access && e4_beat == 2'(beat) && !e4_skip);
  end

  // E5 compare register
  logic         e5_result;
  logic         e5_lookup;
  logic         e5_hit;
  logic         e5_fill;
  logic         e5_evict;
  logic [3:0]   e5_use;
  logic         e5_merge;
  logic         e5_load_check;
  logic         e5_beat_access;
  logic         e5_skip;
  logic         e5_ride_store;
  logic         e5_ecc_corrected;
  logic         e5_ecc_double;
  logic [6:0]   e5_classes;
  logic [1:0]   e5_src;
  logic [15:0]  e5_stamp;
  logic [23:0]  e5_tag;
  logic [1:0]   e5_way;
  logic [1:0]   e5_beat;
  logic [3:0]   e5_offset;
  logic [1:0]   e5_size;
  logic [63:0]  e5_data;
  logic [511:0] e5_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
      e5_result <= 1'b0;
      e5_lookup <= 1'b0;
      e5_hit <= 1'b0;
      e5_fill <= 1'b0;
      e5_evict <= 1'b0;
      e5_use <= '0;
      e5_merge <= 1'b0;
      e5_load_check <= 1'b0;
      e5_beat_access <= 1'b0;
      e5_skip <= 1'b0;
      e5_ride_store <= 1'b0;
      e5_ecc_corrected <= 1'b0;
      e5_ecc_double <= 1'b0;
      e5_classes <= '0;
    end
    else begin
      e5_valid <= e4_valid;
      e5_result <= e4_access || e4_data_op || e4_fill || e4_evict;
      e5_lookup <= e4_access && (e4_load || e4_store);
      e5_hit <= hit;
      e5_fill <= e4_fill;
      e5_evict <= e4_evict;
      e5_use <= e4_use;
      e5_merge <= e4_store && (e4_shadow_hit || e4_data_op);
      e5_load_check <= e4_load && (e4_shadow_hit || e4_data_op || (e4_fill && e4_ride));
      e5_beat_access <= e4_beat_access;
      e5_skip <= e4_skip;
      e5_ride_store <= e4_fill && e4_ride && e4_store;
      e5_ecc_corrected <= e4_ecc_corrected;
      e5_ecc_double <= e4_ecc_double;
      e5_classes <= lookup_classes;
    end
  end

  always_ff @(posedge clk) begin
    e5_state <= state_next;
    e5_src <= e4_src;
    e5_stamp <= e4_stamp;
    e5_set <= e4_set;
    e5_tag <= e4_tag[23:0];
    e5_way <= data_way;
    e5_beat <= e4_beat;
    e5_offset <= e4_offset;
    e5_size <= e4_size;
    e5_data <= e4_data;
  end

  // The beat macros' write data comes from this register, so it runs on the free clock.
  // It needs no enable, because e4_line changes only ahead of a FILL or EVICT at E4.
  always_ff @(posedge clk) begin
    e5_line <= e4_line;
  end

  // E5 to E7

  logic load_mismatch;
  logic evict_mismatch;

  cmc_bank_data u_data (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .e5_use         (e5_use),
    .e5_fill        (e5_fill),
    .e5_evict       (e5_evict),
    .e5_merge       (e5_merge),
    .e5_load_check  (e5_load_check),
    .e5_beat_access (e5_beat_access),
    .e5_skip        (e5_skip),
    .e5_ride_store  (e5_ride_store),
    .e5_set         (e5_set),
    .e5_way         (e5_way),
    .e5_beat        (e5_beat),
    .e5_offset      (e5_offset),
    .e5_size        (e5_size),
    .e5_data        (e5_data),
    .e5_line        (e5_line),
    .load_mismatch  (load_mismatch),
    .evict_mismatch (evict_mismatch)
  );

  // E6 registers of the result
  logic        e6_result;
  logic        e6_lookup;
  logic        e6_hit;
  logic        e6_fill;
  logic        e6_evict;
  logic        e6_ecc_corrected;
  logic        e6_ecc_double;
  logic [6:0]  e6_classes;
  logic [1:0]  e6_src;
  logic [15:0] e6_stamp;
  logic [29:0] e6_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_result <= 1'b0;
      e6_lookup <= 1'b0;
      e6_hit <= 1'b0;
      e6_fill <= 1'b0;
      e6_evict <= 1'b0;
      e6_ecc_corrected <= 1'b0;
      e6_ecc_double <= 1'b0;
      e6_classes <= '0;
    end
    else begin
      e6_result <= e5_result;
      e6_lookup <= e5_lookup;
      e6_hit <= e5_hit;
      e6_fill <= e5_fill;
      e6_evict <= e5_evict;
      e6_ecc_corrected <= e5_ecc_corrected;
      e6_ecc_double <= e5_ecc_double;
      e6_classes <= e5_classes;
    end
  end

  always_ff @(posedge clk) begin
    e6_src <= e5_src;
    e6_stamp <= e5_stamp;
    e6_addr <= {e5_tag, e5_set};
  end

  // Result register (E7). A double error in the tag row hides every other class.
  // MALFORMED, STAMP and OVERFLOW are the tracker's own, so the bank has no port for them.
  logic [7:0] result_class;

  always_comb begin
    result_class = '0;
    if (!e6_ecc_double) begin
      result_class[CLS_HIT] = e6_classes[0];
      result_class[CLS_WAY] = e6_classes[1];
      result_class[CLS_VICTIM] = e6_classes[2];
      result_class[CLS_WRITEBACK] = e6_classes[3];
      result_class[CLS_STATE] = e6_classes[4];
      result_class[CLS_LOAD_DATA] = load_mismatch;
      result_class[CLS_EVICT] = e6_classes[5] || evict_mismatch;
      result_class[CLS_FILL] = e6_classes[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_class <= '0;
      rsp_ecc <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      evt_fill <= 1'b0;
      evt_evict <= 1'b0;
      evt_ecc <= 1'b0;
    end
    else begin
      rsp_valid <= e6_result;
      rsp_class <= result_class;
      rsp_ecc <= e6_ecc_double;
      evt_hit <= e6_lookup && e6_hit;
      evt_miss <= e6_lookup && !e6_hit;
      evt_fill <= e6_fill;
      evt_evict <= e6_evict;
      evt_ecc <= e6_ecc_corrected;
    end
  end

  always_ff @(posedge clk) begin
    rsp_stamp <= e6_stamp;
    rsp_src <= e6_src;
    rsp_addr <= e6_addr;
  end

endmodule
