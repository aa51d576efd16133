// Line buffer between the line channel and the banks.
// Four entries hold line records from acceptance until the bank that takes the line operation
// has sampled the data at its E4. The oldest record not yet issued is copied into the lev_
// register, so the tracker sees flop outputs only. An issued entry's select is registered at
// E2, and at E3 the entry's data is loaded into two bus registers, one placed beside banks 0
// and 1 and one beside banks 2 and 3, which the bank samples at E4.
module cmc_line_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          accept,
  input  logic          line_kind,
  input  logic [47:6]   line_addr,
  input  logic [1:0]    line_way,
  input  logic [15:0]   line_stamp,
  input  logic [511:0]  line_data,
  output logic          space,

  output logic          lev_valid,
  output logic          lev_kind,
  output logic [47:6]   lev_addr,
  output logic [1:0]    lev_way,
  output logic [15:0]   lev_stamp,
  input  logic          iss_lev_take,
  input  logic          iss_lev_drop,

  output logic [511:0]  bus_low,
  output logic [511:0]  bus_high
);

  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   pending;
  logic [3:0]   occupied;
  logic [3:0]   e2_select;

  logic         entry_kind [4];
  logic [47:6]  entry_addr [4];
  logic [1:0]   entry_way [4];
  logic [15:0]  entry_stamp [4];
  logic [511:0] entry_data [4];

  logic [3:0]   head_select;
  logic [3:0]   tail_select;
  logic [3:0]   write_select;
  logic [3:0]   drop_select;
  logic [3:0]   occupied_next;
  logic [1:0]   head_next;
  logic [1:0]   tail_next;
  logic [2:0]   pending_left;
  logic         lev_from_port;

  assign head_select = 4'b0001 << head;
  assign tail_select = 4'b0001 << tail;
  assign write_select = accept ? tail_select : 4'b0000;
  assign drop_select = (iss_lev_take && iss_lev_drop) ? head_select : 4'b0000;

  // Entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic         kind;
    logic [47:6]  addr;
    logic [1:0]   way;
    logic [15:0]  stamp;
    logic [511:0] data;

    cmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind <= line_kind;
      addr <= line_addr;
      way <= line_way;
      stamp <= line_stamp;
      data <= line_data;
    end

    assign entry_kind[i] = kind;
    assign entry_addr[i] = addr;
    assign entry_way[i] = way;
    assign entry_stamp[i] = stamp;
    assign entry_data[i] = data;
  end

  // Pointers and occupancy. An entry is released as it enters E3, the edge at which the bus
  // registers take its data, so the first edge at which it can be written again is E4.
  assign head_next = head + {1'b0, iss_lev_take};
  assign tail_next = tail + {1'b0, accept};
  assign pending_left = pending - {2'b00, iss_lev_take};
  assign occupied_next = (occupied & ~e2_select & ~drop_select) | write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      pending <= 3'd0;
      occupied <= 4'b0000;
      space <= 1'b0;
      e2_select <= 4'b0000;
    end else begin
      head <= head_next;
      tail <= tail_next;
      pending <= pending_left + {2'b00, accept};
      occupied <= occupied_next;
      space <= !occupied_next[tail_next];
      e2_select <= (iss_lev_take && !iss_lev_drop) ? head_select : 4'b0000;
    end
  end

  // Head register for the tracker. The tracker must not take again in the cycle after a take,
  // because lev_ still shows the entry that it took.
  assign lev_from_port = (pending_left == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lev_valid <= 1'b0;
    end else begin
      lev_valid <= !lev_from_port || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (lev_from_port) begin
      lev_kind <= line_kind;
      lev_addr <= line_addr;
      lev_way <= line_way;
      lev_stamp <= line_stamp;
    end else begin
      lev_kind <= entry_kind[head_next];
      lev_addr <= entry_addr[head_next];
      lev_way <= entry_way[head_next];
      lev_stamp <= entry_stamp[head_next];
    end
  end

  // Line data bus registers
  // keep stops synthesis from merging the two registers, which are placed apart.
  logic [511:0] bus_next;
  logic         bus_load;
  logic         bus_low_clk;
  logic         bus_high_clk;

  always_comb begin
    bus_next = '0;
    for (int i = 0; i < 4; i++) begin
      bus_next = bus_next | (entry_data[i] & {512{e2_select[i]}});
    end
  end

  assign bus_load = |e2_select;

  cmc_clock_gate u_bus_low_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (test_enable),
    .gated_clk   (bus_low_clk)
  );

  cmc_clock_gate u_bus_high_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (test_enable),
    .gated_clk   (bus_high_clk)
  );

  (* keep *)
  always_ff @(posedge bus_low_clk) begin
    bus_low <= bus_next;
  end

  (* keep *)
  always_ff @(posedge bus_high_clk) begin
    bus_high <= bus_next;
  end

  // Handshake checks
  // They judge only after a reset has been seen, since the state before it is
  // undefined. The flag feeds the checks alone, so synthesis drops it.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!iss_lev_take || pending != 3'd0);
      assert (!iss_lev_drop || iss_lev_take);
      assert (!accept || space);
    end
  end

endmodule
