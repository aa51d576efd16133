// Data macros, write buffers and data checks of a bank
//
// Each of the four beat macros is addressed at E6 with {set, way} (set in bits 7:2, way
// in bits 1:0). It is read by a LOAD or STORE of its beat or by an EVICT, and written by
// a FILL. A STORE's merged beat goes to the macro's one-entry write buffer at E7 and is
// written to the macro in the first slot that does not use the macro, which can be the
// very next one. Between E6 and E7 the read data takes the buffer when it holds the same
// set, way and beat, and feeds the LOAD byte compare, the EVICT compare and the merge.
module cmc_bank_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   e5_use,
  input  logic         e5_fill,
  input  logic         e5_evict,
  input  logic         e5_merge,
  input  logic         e5_load_check,
  input  logic         e5_beat_access,
  input  logic         e5_skip,
  input  logic         e5_ride_store,
  input  logic [5:0]   e5_set,
  input  logic [1:0]   e5_way,
  input  logic [1:0]   e5_beat,
  input  logic [3:0]   e5_offset,
  input  logic [1:0]   e5_size,
  input  logic [63:0]  e5_data,
  input  logic [511:0] e5_line,
  output logic         load_mismatch,
  output logic         evict_mismatch
);

  // E6 registers
  logic         e6_fill;
  logic         e6_evict;
  logic         e6_merge;
  logic         e6_load_check;
  logic         e6_beat_access;
  logic         e6_skip;
  logic [5:0]   e6_set;
  logic [1:0]   e6_way;
  logic [1:0]   e6_beat;
  logic [3:0]   e6_offset;
  logic [1:0]   e6_size;
  logic [63:0]  e6_data;
  logic [511:0] e6_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_fill <= 1'b0;
      e6_evict <= 1'b0;
      e6_merge <= 1'b0;
      e6_load_check <= 1'b0;
      e6_beat_access <= 1'b0;
    end
    else begin
      e6_fill <= e5_fill;
      e6_evict <= e5_evict;
      e6_merge <= e5_merge;
      e6_load_check <= e5_load_check;
      e6_beat_access <= e5_beat_access;
    end
  end

  always_ff @(posedge clk) begin
    e6_skip <= e5_skip;
    e6_set <= e5_set;
    e6_way <= e5_way;
    e6_beat <= e5_beat;
    e6_offset <= e5_offset;
    e6_size <= e5_size;
    e6_data <= e5_data;
  end

  // Line data for the EVICT compare and the riding LOAD
  logic line_clk;

  cmc_clock_gate u_line_clock_gate (
    .clk         (clk),
    .enable      (e5_fill || e5_evict),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    e6_line <= e5_line;
  end

  // Read data with write buffer forwarding
  logic [3:0]         buffer_forward;
  logic [3:0][127:0]  buffer_data;
  logic [3:0][127:0]  read_data;
  logic [3:0][127:0]  beat_data;

  for (genvar beat = 0; beat < 4; beat++) begin : forwards
    assign beat_data[beat] = buffer_forward[beat] ? buffer_data[beat] : read_data[beat];
  end

  // A STORE that skipped its read takes the previous slot's beat
  logic [127:0] previous_beat;
  logic [127:0] base_beat;
  logic [127:0] check_beat;
  logic [127:0] merged_beat;
  logic [127:0] lane_data;
  logic [15:0]  lane_enable;
  logic [15:0]  lane_differs;

  assign base_beat = e6_skip ? previous_beat : beat_data[e6_beat];
  assign check_beat = e6_fill ? e6_line[128*e6_beat +: 128] : base_beat;

  cmc_bank_byte_lanes u_access_lanes (
    .data        (e6_data),
    .offset      (e6_offset),
    .size        (e6_size),
    .lane_data   (lane_data),
    .lane_enable (lane_enable)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    assign lane_differs[lane] = lane_enable[lane] && check_beat[8*lane +: 8] != lane_data[8*lane +: 8];
    assign merged_beat[8*lane +: 8] = lane_enable[lane] ? lane_data[8*lane +: 8] : base_beat[8*lane +: 8];
  end

  assign load_mismatch = e6_load_check && |lane_differs;
  assign evict_mismatch = e6_evict && beat_data != e6_line;

  // previous_beat reaches the macros through the merge, so it runs on the free clock. It
  // loads in every slot, because a STORE skips its read only in the slot right after an
  // access to the same beat.
  always_ff @(posedge clk) begin
    previous_beat <= e6_merge ? merged_beat : base_beat;
  end

  // Skip check
  // The flags feed the check alone, so synthesis drops them.
  logic       checks_on;
  logic       previous_access;
  logic [1:0] previous_index;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    previous_access <= rst_n && e6_beat_access;
    previous_index <= e6_beat;
  end

  always @(posedge clk) begin
    if (rst_n && checks_on && e6_skip && (e6_merge || e6_load_check)) begin
      assert (previous_access && previous_index == e6_beat);
    end
  end

  // Riding store merged into the filled beat
  logic [127:0] fill_lane_data;
  logic [15:0]  fill_lane_enable;

  cmc_bank_byte_lanes u_fill_lanes (
    .data        (e5_data),
    .offset      (e5_offset),
    .size        (e5_size),
    .lane_data   (fill_lane_data),
    .lane_enable (fill_lane_enable)
  );

  // Macro access at E6 and write buffers
  for (genvar beat = 0; beat < 4; beat++) begin : macros
    logic         merge;
    logic         pending;
    logic [7:0]   pending_address;
    logic [127:0] pending_data;
    logic         discard;
    logic         drain;
    logic [127:0] fill_beat;
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;
    logic         valid;
    logic         load;
    logic [5:0]   set;
    logic [1:0]   way;
    logic [127:0] data;
    logic         valid_next;
    logic [5:0]   set_next;
    logic [1:0]   way_next;
    logic         forward;

    // The STORE in E6 reaches the buffer at this edge, so its beat is the one to drain.
    // The tracker issues it only when the buffer is empty or holds the same line.
    assign merge = e6_merge && e6_beat == 2'(beat);
    assign pending = merge || valid;
    assign pending_address = merge ? {e6_set, e6_way} : {set, way};
    assign pending_data = merge ? merged_beat : data;

    // A FILL or EVICT in E6 discards the buffered beat of its line at E7, so that beat
    // must not reach the macro at that edge either
    assign discard = forward && (e6_fill || e6_evict);
    assign drain = pending && !e5_use[beat] && !discard;

    for (genvar lane = 0; lane < 16; lane++) begin : lanes
      logic merge_lane;
      assign merge_lane = e5_ride_store && e5_beat == 2'(beat) && fill_lane_enable[lane];
      assign fill_beat[8*lane +: 8] = merge_lane ? fill_lane_data[8*lane +: 8] : e5_line[128*beat + 8*lane +: 8];
    end

    assign enable = e5_use[beat] || drain;
    assign write = e5_fill || drain;
    assign address = e5_use[beat] ? {e5_set, e5_way} : pending_address;
    assign write_data = e5_fill ? fill_beat : pending_data;

    cmc_sram_data u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[beat])
    );

    assign load = merge && !drain;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end
      else if (load) begin
        valid <= 1'b1;
      end
      else if (drain || discard) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        set <= e6_set;
        way <= e6_way;
        data <= merged_beat;
      end
    end

    // Buffer match of the slot in E5, against the buffer as it stands after this edge.
    // It is registered so that the E6 cycle, which ends at the macro's write data, holds
    // no compare.
    assign valid_next = load || (valid && !drain && !discard);
    assign set_next = load ? e6_set : set;
    assign way_next = load ? e6_way : way;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        forward <= 1'b0;
      end
      else begin
        forward <= valid_next && set_next == e5_set && way_next == e5_way;
      end
    end

    assign buffer_forward[beat] = forward;
    assign buffer_data[beat] = data;
  end

endmodule
