// Mismatch log: write queues in front of the 256x64 macro.
// Each source (bank 0 to 3, then our own) has a two-entry queue, and a queue
// of source numbers keeps the order in which mismatches arrived, so up to five
// enter a cycle while one a cycle is written to the macro. Register reads and
// pops wait until the queues are empty, because writes have the macro first.
module cmc_tracker_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        log_en,

  input  logic [4:0]  stage_valid,
  input  logic [63:0] stage_entry [5],

  input  logic        read_request,
  output logic        read_done,
  output logic [63:0] read_entry,
  input  logic        pop_request,
  output logic        pop_done,

  output logic [8:0]  count,
  output logic        evt_log_dropped
);

  // At most ten entries wait, so sixteen source numbers never wrap over.
  localparam int ORDER_DEPTH = 16;

  // Source queues
  logic [63:0] source_entry [5][2];
  logic [4:0]  source_write;
  logic [4:0]  source_read;
  logic [1:0]  source_count [5];

  // Arrival order
  logic [2:0]  order_source [ORDER_DEPTH];
  logic [3:0]  order_read;
  logic [3:0]  order_write;
  logic [3:0]  order_count;

  logic [7:0]  memory_write;
  logic [7:0]  memory_read;
  logic        read_pending;
  logic [15:0] dropped_pending;

  logic [4:0]  log_room;
  logic [2:0]  dropped_cycle;
  logic [2:0]  prefix [5];
  logic [4:0]  accept;
  logic [2:0]  accepted;
  logic [2:0]  offered;
  logic [2:0]  dropped;
  logic [2:0]  head_source;
  logic [4:0]  head_select;
  logic [63:0] head_entry;
  logic        do_write;
  logic        do_read;
  logic        do_pop;
  logic [63:0] memory_data;
  logic [16:0] dropped_total;
  logic [8:0]  count_next;

  // Accepted in order, bank 0 to 3 then our own
  // log_room[k] means that the log can take k + 1 more entries.
  always_ff @(posedge clk) begin
    for (int room = 0; room < 5; room++) begin
      if (!rst_n) begin
        log_room[room] <= 1'b1;
      end else begin
        log_room[room] <= (count_next < 9'(256 - room));
      end
    end
  end

  always_comb begin
    prefix[0] = 3'd0;
    for (int source = 0; source < 5; source++) begin
      accept[source] = stage_valid[source] & log_en & (source_count[source] != 2'd2) & log_room[prefix[source]];
      if (source < 4) begin
        prefix[source + 1] = prefix[source] + 3'(accept[source]);
      end
    end
  end

  assign accepted = prefix[4] + 3'(accept[4]);
  // With log_en at 0 nothing is written and nothing counts as dropped.
  assign offered = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]) + 3'(stage_valid[4]);
  assign dropped = log_en ? offered - accepted : 3'd0;

  // Source queues
  for (genvar source = 0; source < 5; source++) begin : g_source
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic        load;
      logic        slot_clock;
      logic [63:0] entry;

      assign load = accept[source] & (source_write[source] == 1'(slot));

      cmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        entry <= stage_entry[source];
      end

      assign source_entry[source][slot] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_write[source] <= 1'b0;
        source_read[source] <= 1'b0;
        source_count[source] <= 2'd0;
      end else begin
        if (accept[source]) begin
          source_write[source] <= ~source_write[source];
        end
        if (head_select[source]) begin
          source_read[source] <= ~source_read[source];
        end
        source_count[source] <= source_count[source] + 2'(accept[source]) - 2'(head_select[source]);
      end
    end
  end

  // Order of arrival
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ORDER_DEPTH; slot++) begin
      for (int source = 0; source < 5; source++) begin
        if (accept[source] & ((order_write + {1'b0, prefix[source]}) == 4'(slot))) begin
          order_source[slot] <= 3'(source);
        end
      end
    end
  end

  assign do_write = (order_count != 4'd0);
  assign head_source = order_source[order_read];
  assign head_select = do_write ? (5'd1 << head_source) : 5'd0;

  always_comb begin
    head_entry = 64'd0;
    for (int source = 0; source < 5; source++) begin
      if (head_source == 3'(source)) begin
        head_entry = source_entry[source][source_read[source]];
      end
    end
  end

  // Macro port
  assign do_read = read_request & ~read_pending & ~do_write & (count != 9'd0);
  assign do_pop = pop_request & (count > {5'd0, order_count});

  cmc_sram_log u_sram (
    .clk        (clk),
    .enable     (do_write | do_read),
    .write      (do_write),
    .address    (do_write ? memory_write : memory_read),
    .write_data (head_entry),
    .read_data  (memory_data)
  );

  // An empty log reads as zero without touching the macro.
  assign read_done = read_pending | (read_request & ~do_write & (count == 9'd0));
  assign read_entry = read_pending ? memory_data : 64'd0;
  assign pop_done = do_pop | (pop_request & (count == 9'd0));

  // Pointers and counts
  assign count_next = count + {6'd0, accepted} - {8'd0, do_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= 4'd0;
      order_write <= 4'd0;
      order_count <= 4'd0;
      memory_write <= 8'd0;
      memory_read <= 8'd0;
      count <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      order_write <= order_write + {1'b0, accepted};
      order_count <= order_count + {1'b0, accepted} - {3'd0, do_write};
      count <= count_next;
      read_pending <= do_read;
      if (do_write) begin
        order_read <= order_read + 4'd1;
        memory_write <= memory_write + 8'd1;
      end
      if (do_pop) begin
        memory_read <= memory_read + 8'd1;
      end
    end
  end

  // Dropped mismatches
  // Several mismatches can be dropped in one cycle but the counter port takes
  // one a cycle, so the excess is held here and paid out in later cycles.
  assign dropped_total = {1'b0, dropped_pending} + {14'd0, dropped_cycle};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_cycle <= 3'd0;
      dropped_pending <= 16'd0;
      evt_log_dropped <= 1'b0;
    end else begin
      dropped_cycle <= dropped;
      evt_log_dropped <= (dropped_total != 17'd0);
      if (dropped_total == 17'd0) begin
        dropped_pending <= 16'd0;
      end else if (dropped_total > 17'h0ffff) begin
        dropped_pending <= 16'hffff;
      end else begin
        dropped_pending <= 16'(dropped_total - 17'd1);
      end
    end
  end

endmodule
