// In-flight table of missed accesses waiting for their fills.
// Entries of one line form a list in allocation order: the head rides with the
// fill, the rest drain as data operations right after it. A result with class
// HIT marks its entry killed, and the reaper unlinks one killed entry a cycle.
module cmc_tracker_inflight
  import cmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,

  // Write port A (oldest trace record)
  input  logic               a_want,
  input  logic               a_alloc,
  input  logic [41:0]        a_line,
  input  logic [1:0]         a_victim,
  input  logic               a_store,
  input  logic [1:0]         a_beat,
  input  logic [3:0]         a_offset,
  input  logic [1:0]         a_size,
  input  logic [63:0]        a_data,
  input  logic [15:0]        a_stamp,
  output logic               a_found,
  output logic [1:0]         a_way,

  // Write port B (second trace record)
  input  logic               b_want,
  input  logic               b_alloc,
  input  logic [41:0]        b_line,
  input  logic [1:0]         b_victim,
  input  logic               b_store,
  input  logic [1:0]         b_beat,
  input  logic [3:0]         b_offset,
  input  logic [1:0]         b_size,
  input  logic [63:0]        b_data,
  input  logic [15:0]        b_stamp,
  output logic               b_found,
  output logic [1:0]         b_way,

  output logic               free_one,
  output logic               free_two,

  // Fill at the line head
  input  logic [41:0]        fill_line,
  input  logic [1:0]         fill_way,
  input  logic               fill_go,
  output logic               ride_valid,

  // Data operations after a fill
  input  logic               drain_go,
  output logic               drain_active,
  output logic [41:0]        drain_line,
  output logic [1:0]         drain_way,
  output logic               drain_store,
  output logic [1:0]         drain_beat,

  // Read port: the rider during a fill, else the data operation
  output logic               read_store,
  output logic [1:0]         read_beat,
  output logic [3:0]         read_offset,
  output logic [1:0]         read_size,
  output logic [63:0]        read_data,
  output logic [15:0]        drain_stamp,

  // Access results with class HIT (E8), one per bank
  input  logic [3:0]         kill_valid,
  input  logic               reaper_hold,
  output logic               reaper_active
);

  localparam int DEPTH = IN_FLIGHT_DEPTH;
  localparam int HALF = IN_FLIGHT_DEPTH / 2;
  localparam int INDEX_W = $clog2(IN_FLIGHT_DEPTH);
  localparam int RESULT_DELAY = 8;
  localparam int PAYLOAD_W = 133;

  // Entry control
  logic [DEPTH-1:0]   entry_valid;
  logic [DEPTH-1:0]   entry_draining;
  logic [DEPTH-1:0]   entry_killed;
  logic [DEPTH-1:0]   entry_head;
  logic [DEPTH-1:0]   entry_tail;
  logic [INDEX_W-1:0] entry_next [DEPTH];

  // Entry payload
  logic [41:0]        entry_line [DEPTH];
  logic [1:0]         entry_way [DEPTH];
  logic               entry_store [DEPTH];
  logic [1:0]         entry_beat [DEPTH];
  logic [3:0]         entry_offset [DEPTH];
  logic [1:0]         entry_size [DEPTH];
  logic [63:0]        entry_data [DEPTH];
  logic [15:0]        entry_stamp [DEPTH];

  logic [DEPTH-1:0]   live;
  logic [DEPTH-1:0]   a_match;
  logic [DEPTH-1:0]   b_match;
  logic [DEPTH-1:0]   fill_match;
  logic [DEPTH-1:0]   ride_select;
  logic               ride_more;

  // Free entries, one write bus for each half of the table
  logic [DEPTH-1:0]   free_vector;
  logic [DEPTH-1:0]   free_first;
  logic [INDEX_W-1:0] low_index;
  logic [INDEX_W-1:0] high_index;
  logic               low_free;
  logic               high_free;
  logic               a_high;
  logic               b_high;
  logic               low_from_b;
  logic               high_from_b;
  logic               low_want;
  logic               high_want;
  logic [INDEX_W-1:0] a_index;
  logic [INDEX_W-1:0] b_index;
  logic [DEPTH-1:0]   a_select;
  logic [DEPTH-1:0]   b_select;
  logic [1:0]         a_way_write;
  logic [1:0]         b_way_write;
  logic [DEPTH-1:0]   payload_load;
  logic [DEPTH-1:0]   payload_clock;
  logic [PAYLOAD_W-1:0] a_payload;
  logic [PAYLOAD_W-1:0] b_payload;
  logic [PAYLOAD_W-1:0] low_bus;
  logic [PAYLOAD_W-1:0] high_bus;

  // Read port
  logic [INDEX_W-1:0] drain_pointer;
  logic [DEPTH-1:0]   drain_select;
  logic [DEPTH-1:0]   read_select;
  logic [INDEX_W-1:0] read_next;
  logic               read_tail;
  logic [INDEX_W-1:0] ride_index;

  // Results with class HIT
  logic               pending_valid [4][RESULT_DELAY];
  logic [INDEX_W-1:0] pending_index [4][RESULT_DELAY];
  logic               pending_valid_next [4][RESULT_DELAY];
  logic [INDEX_W-1:0] pending_index_next [4][RESULT_DELAY];
  logic [DEPTH-1:0]   kill_match;
  logic               released_ride;
  logic               released_drain;
  logic [INDEX_W-1:0] released_ride_index;
  logic [INDEX_W-1:0] released_drain_index;

  // Reaper
  logic [DEPTH-1:0]   reap_candidate;
  logic [DEPTH-1:0]   reap_select;
  logic [INDEX_W-1:0] reap_index;
  logic [INDEX_W-1:0] reap_next;
  logic               reap_head;
  logic               reap_tail;
  logic [DEPTH-1:0]   reap_previous;
  logic [DEPTH-1:0]   reap_successor;

  assign live = entry_valid & ~entry_draining;

  // Line searches
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_search
    assign a_match[entry] = live[entry] & (entry_line[entry] == a_line);
    assign b_match[entry] = live[entry] & (entry_line[entry] == b_line);
    assign fill_match[entry] = live[entry] & (entry_line[entry] == fill_line);
  end

  // All entries of one line hold the same way, so an OR picks it.
  always_comb begin
    a_way = 2'd0;
    b_way = 2'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      a_way = a_way | ({2{a_match[entry]}} & entry_way[entry]);
      b_way = b_way | ({2{b_match[entry]}} & entry_way[entry]);
    end
  end

  assign a_found = |a_match;
  assign b_found = |b_match;

  // Free entry of each half
  assign free_vector = ~entry_valid;

  always_comb begin
    free_first = '0;
    low_index = '0;
    high_index = '0;
    for (int entry = HALF - 1; entry >= 0; entry--) begin
      if (free_vector[entry]) begin
        free_first[HALF-1:0] = '0;
        free_first[entry] = 1'b1;
        low_index = INDEX_W'(entry);
      end
    end
    for (int entry = DEPTH - 1; entry >= HALF; entry--) begin
      if (free_vector[entry]) begin
        free_first[DEPTH-1:HALF] = '0;
        free_first[entry] = 1'b1;
        high_index = INDEX_W'(entry);
      end
    end
  end

  assign low_free = |free_vector[HALF-1:0];
  assign high_free = |free_vector[DEPTH-1:HALF];
  assign free_one = low_free | high_free;
  assign free_two = low_free & high_free;

  // Port A takes the low half when it can, port B the other half.
  // Records write their entry whenever they may need it; only the
  // allocation sets the entry valid, so an unused write is harmless.
  assign a_high = ~low_free;
  assign b_high = a_want ? ~a_high : ~low_free;
  assign low_from_b = ~(a_want & ~a_high);
  assign high_from_b = ~(a_want & a_high);
  assign low_want = (a_want & ~a_high) | (b_want & ~b_high);
  assign high_want = (a_want & a_high) | (b_want & b_high);
  assign a_index = a_high ? high_index : low_index;
  assign b_index = b_high ? high_index : low_index;
  assign a_select = a_want ? (free_first & {{HALF{a_high}}, {HALF{~a_high}}}) : '0;
  assign b_select = b_want ? (free_first & {{HALF{b_high}}, {HALF{~b_high}}}) : '0;
  assign payload_load = free_first & {{HALF{high_want}}, {HALF{low_want}}};
  assign a_way_write = a_found ? a_way : a_victim;
  assign b_way_write = b_found ? b_way : b_victim;

  // Payload order: line, way, store, beat, offset, size, data, stamp
  assign a_payload = {a_line, a_way_write, a_store, a_beat, a_offset, a_size, a_data, a_stamp};
  assign b_payload = {b_line, b_way_write, b_store, b_beat, b_offset, b_size, b_data, b_stamp};
  assign low_bus = low_from_b ? b_payload : a_payload;
  assign high_bus = high_from_b ? b_payload : a_payload;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_payload
    logic [PAYLOAD_W-1:0] payload;

    cmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (payload_clock[entry])
    );

    always_ff @(posedge payload_clock[entry]) begin
      payload <= (entry < HALF) ? low_bus : high_bus;
    end

    assign entry_line[entry] = payload[132:91];
    assign entry_way[entry] = payload[90:89];
    assign entry_store[entry] = payload[88];
    assign entry_beat[entry] = payload[87:86];
    assign entry_offset[entry] = payload[85:82];
    assign entry_size[entry] = payload[81:80];
    assign entry_data[entry] = payload[79:16];
    assign entry_stamp[entry] = payload[15:0];
  end

  // Rider of a fill
  assign ride_select = fill_match & entry_head;
  assign ride_valid = |ride_select;
  assign ride_more = |(ride_select & ~entry_tail);

  always_comb begin
    ride_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      ride_index = ride_index | ({INDEX_W{ride_select[entry]}} & INDEX_W'(entry));
    end
  end

  // Read port
  // A fill and a data operation never issue in one cycle, so they share it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_read
    assign drain_select[entry] = (drain_pointer == INDEX_W'(entry));
  end

  assign read_select = drain_active ? drain_select : ride_select;

  // A data operation reads its store, beat and stamp by the drain pointer
  // as well, so that the line-head search never reaches the store check or
  // the stamp of the operation lane.
  assign drain_store = entry_store[drain_pointer];
  assign drain_beat = entry_beat[drain_pointer];
  assign drain_stamp = entry_stamp[drain_pointer];

  always_comb begin
    read_store = 1'b0;
    read_beat = '0;
    read_offset = '0;
    read_size = '0;
    read_data = '0;
    read_next = '0;
    read_tail = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_store = read_store | (read_select[entry] & entry_store[entry]);
      read_beat = read_beat | ({2{read_select[entry]}} & entry_beat[entry]);
      read_offset = read_offset | ({4{read_select[entry]}} & entry_offset[entry]);
      read_size = read_size | ({2{read_select[entry]}} & entry_size[entry]);
      read_data = read_data | ({64{read_select[entry]}} & entry_data[entry]);
      read_next = read_next | ({INDEX_W{read_select[entry]}} & entry_next[entry]);
      read_tail = read_tail | (read_select[entry] & entry_tail[entry]);
    end
  end

  // Drain walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
    end else if (clear) begin
      drain_active <= 1'b0;
    end else if (fill_go & ride_more) begin
      drain_active <= 1'b1;
    end else if (drain_go & read_tail) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go | drain_go) begin
      drain_pointer <= read_next;
    end
    if (fill_go) begin
      drain_line <= fill_line;
      drain_way <= fill_way;
    end
  end

  // Entries waiting for their access result
  // The bank result of an access issued at E1 is in the staging register from
  // E8 on, so a delay line of eight stages for each bank names the entry that
  // the result belongs to. A slot is cancelled when its entry is released
  // first. The cancel uses the release of the previous edge, which is early
  // enough: a released entry is allocated again at the next edge at the
  // earliest, and that allocation clears a kill that meets it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_ride <= 1'b0;
      released_drain <= 1'b0;
    end else begin
      released_ride <= fill_go & ride_valid;
      released_drain <= drain_go;
    end
  end

  always_ff @(posedge clk) begin
    released_ride_index <= ride_index;
    released_drain_index <= drain_pointer;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pending_valid_next[bank][0] = (a_alloc & (a_line[1:0] == 2'(bank))) | (b_alloc & (b_line[1:0] == 2'(bank)));
      pending_index_next[bank][0] = (a_alloc & (a_line[1:0] == 2'(bank))) ? a_index : b_index;
      for (int stage = 1; stage < RESULT_DELAY; stage++) begin
        pending_index_next[bank][stage] = pending_index[bank][stage - 1];
        pending_valid_next[bank][stage] = pending_valid[bank][stage - 1];
        if ((released_ride & (pending_index[bank][stage - 1] == released_ride_index)) | (released_drain & (pending_index[bank][stage - 1] == released_drain_index))) begin
          pending_valid_next[bank][stage] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int stage = 0; stage < RESULT_DELAY; stage++) begin
        if (!rst_n || clear) begin
          pending_valid[bank][stage] <= 1'b0;
        end else begin
          pending_valid[bank][stage] <= pending_valid_next[bank][stage];
        end
        pending_index[bank][stage] <= pending_index_next[bank][stage];
      end
    end
  end

  always_comb begin
    kill_match = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (kill_valid[bank] & pending_valid[bank][RESULT_DELAY - 1] & (pending_index[bank][RESULT_DELAY - 1] == INDEX_W'(entry))) begin
          kill_match[entry] = 1'b1;
        end
      end
    end
  end

  // Reaper
  // Draining entries are left alone: the drain frees them anyway, and the
  // list they belong to is being walked.
  assign reap_candidate = entry_killed & live;

  always_comb begin
    reap_select = '0;
    reap_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (reap_candidate[entry]) begin
        reap_select = '0;
        reap_select[entry] = 1'b1;
        reap_index = INDEX_W'(entry);
      end
    end
  end

  always_comb begin
    reap_next = '0;
    reap_head = 1'b0;
    reap_tail = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      reap_next = reap_next | ({INDEX_W{reap_select[entry]}} & entry_next[entry]);
      reap_head = reap_head | (reap_select[entry] & entry_head[entry]);
      reap_tail = reap_tail | (reap_select[entry] & entry_tail[entry]);
    end
  end

  assign reaper_active = (|reap_candidate) & ~reaper_hold;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_link
    assign reap_previous[entry] = live[entry] & ~entry_tail[entry] & (entry_next[entry] == reap_index);
    assign reap_successor[entry] = reap_head & ~reap_tail & (reap_next == INDEX_W'(entry));
  end

  // Entry control updates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_control
    logic allocate;
    logic append_a;
    logic append_b;
    logic release_entry;

    assign allocate = (a_alloc & a_select[entry]) | (b_alloc & b_select[entry]);
    assign append_a = a_alloc & a_match[entry] & entry_tail[entry];
    assign append_b = b_alloc & b_match[entry] & entry_tail[entry];
    assign release_entry = (fill_go & ride_select[entry]) | (drain_go & drain_select[entry]) | (reaper_active & reap_select[entry]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_draining[entry] <= 1'b0;
        entry_killed[entry] <= 1'b0;
        entry_head[entry] <= 1'b0;
        entry_tail[entry] <= 1'b0;
      end else if (clear) begin
        entry_valid[entry] <= 1'b0;
        entry_draining[entry] <= 1'b0;
        entry_killed[entry] <= 1'b0;
      end else if (allocate) begin
        entry_valid[entry] <= 1'b1;
        entry_draining[entry] <= 1'b0;
        entry_killed[entry] <= 1'b0;
        entry_head[entry] <= (a_select[entry] & ~a_found) | (b_select[entry] & ~b_found);
        entry_tail[entry] <= 1'b1;
      end else if (release_entry) begin
        entry_valid[entry] <= 1'b0;
        entry_draining[entry] <= 1'b0;
        entry_killed[entry] <= 1'b0;
      end else begin
        if (fill_go & fill_match[entry]) begin
          entry_draining[entry] <= 1'b1;
        end
        if (kill_match[entry]) begin
          entry_killed[entry] <= 1'b1;
        end
        if (append_a | append_b) begin
          entry_tail[entry] <= 1'b0;
        end
        if (reaper_active & reap_previous[entry] & reap_tail) begin
          entry_tail[entry] <= 1'b1;
        end
        if (reaper_active & reap_successor[entry]) begin
          entry_head[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (append_a) begin
        entry_next[entry] <= a_index;
      end else if (append_b) begin
        entry_next[entry] <= b_index;
      end else if (reaper_active & reap_previous[entry] & ~reap_tail) begin
        entry_next[entry] <= reap_next;
      end
    end
  end

endmodule
