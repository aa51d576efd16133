// Issue stage (E1): stamp order, in-flight search, bank schedule and issue registers.
// Each cycle we issue the event holding the next stamp and, when it goes to
// another bank, the event after it. Trace records use lanes 0 and 1 in queue
// order, and line operations and data operations share the operation lane. Each
// bank's request is picked from the three lanes before its own issue register.
module cmc_tracker_issue
  import cmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             check_en,

  // Trace queue heads
  input  logic [1:0]       head_valid,
  input  logic [REC_W-1:0] head0_record,
  input  logic             head0_lane,
  input  logic [REC_W-1:0] head1_record,
  input  logic             head1_lane,
  output logic [1:0]       consume,

  // Line buffer head
  input  logic             lev_valid,
  input  logic             lev_kind,
  input  logic [47:6]      lev_addr,
  input  logic [1:0]       lev_way,
  input  logic [15:0]      lev_stamp,

  // Access results with class HIT (E8)
  input  logic [3:0]       kill_valid,

  // Bank requests, one per bank
  output logic [3:0]       iss_valid,
  output bank_request_t    iss_request [4],

  // Line buffer advance
  output logic             iss_lev_take,
  output logic [1:0]       iss_lev_bank,
  output logic             iss_lev_drop,

  // Own mismatch of the issued event (E1)
  output logic             own_valid,
  output logic [2:0]       own_class,
  output logic [15:0]      own_stamp,
  output logic [1:0]       own_src,
  output logic [31:0]      own_addr,

  output logic [1:0]       evt_access,
  output logic [15:0]      next_stamp,
  output logic             synchronized
);

  // Decoded trace heads
  logic [1:0]  kind0;
  logic [1:0]  size0;
  logic [47:0] addr0;
  logic [63:0] data0;
  logic        hit0;
  logic [1:0]  hit_way0;
  logic [1:0]  victim0;
  logic        writeback0;
  logic [3:0]  state0;
  logic [15:0] stamp0;
  logic        malformed0;
  logic [1:0]  kind1;
  logic [1:0]  size1;
  logic [47:0] addr1;
  logic [63:0] data1;
  logic        hit1;
  logic [1:0]  hit_way1;
  logic [1:0]  victim1;
  logic        writeback1;
  logic [3:0]  state1;
  logic [15:0] stamp1;
  logic        malformed1;

  logic        store0;
  logic        store1;
  logic        needs0;
  logic        needs1;
  logic [1:0]  bank0;
  logic [1:0]  bank1;

  // Line head
  logic        line_fresh;
  logic        line_fill;
  logic [1:0]  line_bank;
  logic [5:0]  line_set;

  // Order
  logic        enabled;
  logic        skip_flag;
  logic        trace0_next;
  logic        trace0_next1;
  logic        trace1_next1;
  logic        line_next;
  logic        line_next1;

  // In-flight table
  logic        a_found;
  logic [1:0]  a_way;
  logic        b_found;
  logic [1:0]  b_way;
  logic        free_one;
  logic        free_two;
  logic        ride_valid;
  logic        drain_active;
  logic [41:0] drain_line;
  logic [1:0]  drain_way;
  logic        read_store;
  logic [1:0]  read_beat;
  logic [3:0]  read_offset;
  logic [1:0]  read_size;
  logic [63:0] read_data;
  logic [15:0] drain_stamp;
  logic        drain_store;
  logic        drain_entry_store;
  logic [1:0]  drain_beat;
  logic [1:0]  drain_bank;
  logic        reaper_active;

  // Mirrors
  logic [1:0]  cand_store;
  logic [5:0]  cand_set [2];
  logic [33:0] cand_tag [2];
  logic [1:0]  cand_beat [2];
  logic [1:0]  cand_issue [4];
  logic [1:0]  cand_ok [4];
  logic [3:0]  issue_t0_bank;
  logic [3:0]  fill_parked;
  logic [3:0]  fill_ready;
  logic [5:0]  query_set [2];
  logic [1:0]  query_way [2];
  logic [1:0]  park_ok [4];
  logic [3:0]  park_go;
  logic [5:0]  park_set [4];
  logic [1:0]  park_way [4];
  logic [3:0]  unpark_go;

  logic        store_ok0;
  logic        store_ok1;
  logic        store_ok_drain;
  logic        park0;
  logic        park1;
  logic        line_parked;
  logic        line_ready;

  // Decisions
  logic [1:0]  fill_state;
  logic [7:0]  overflow_count;
  logic        overflow_due;
  logic        overflow0;
  logic        stream;
  logic        room_first0;
  logic        ready_first0;
  logic        ready_second0;
  logic        room1;
  logic        line_one_slot;
  logic        line_read_first;
  logic        go_t0_first;
  logic        go_line_first;
  logic        go_fill_read;
  logic        go_fill_forced;
  logic        go_t1_second;
  logic        go_line_second;
  logic        go_t0_second;
  logic        t0_second_ready;
  logic        own_first0;
  logic        issue_t0;
  logic        issue_t1;
  logic        issue_line;
  logic        issue_drain;
  logic        issue_first;
  logic        issue_second;
  logic        blocked_full;
  logic        discard;
  logic        discard_line;
  logic [2:0]  line_op;
  logic        line_ride;
  logic [1:0]  cmd_next [4];
  logic        own_from_t1;
  logic        own_from_line;
  logic [2:0]  own_class_next;
  bank_request_t lane0_request;
  bank_request_t lane1_request;
  bank_request_t op_request;
  bank_request_t request_next [4];
  logic        lanes_open;

  // Trace record decode
  cmc_tracker_decode u_decode0 (
    .record    (head0_record),
    .kind      (kind0),
    .size      (size0),
    .addr      (addr0),
    .data      (data0),
    .hit       (hit0),
    .hit_way   (hit_way0),
    .victim    (victim0),
    .writeback (writeback0),
    .state     (state0),
    .stamp     (stamp0),
    .malformed (malformed0)
  );

  cmc_tracker_decode u_decode1 (
    .record    (head1_record),
    .kind      (kind1),
    .size      (size1),
    .addr      (addr1),
    .data      (data1),
    .hit       (hit1),
    .hit_way   (hit_way1),
    .victim    (victim1),
    .writeback (writeback1),
    .state     (state1),
    .stamp     (stamp1),
    .malformed (malformed1)
  );

  assign store0 = ~malformed0 & (kind0 == KIND_STORE[1:0]);
  assign store1 = ~malformed1 & (kind1 == KIND_STORE[1:0]);
  assign needs0 = ~malformed0 & ~kind0[1] & ~hit0;
  assign needs1 = ~malformed1 & ~kind1[1] & ~hit1;
  assign bank0 = addr0[7:6];
  assign bank1 = addr1[7:6];

  // Line head
  // The top moves its head on the cycle after a take, so lev_ still shows the
  // record just taken and is ignored for that cycle.
  assign line_fresh = lev_valid & ~iss_lev_take;
  assign line_fill = ~lev_kind;
  assign line_bank = lev_addr[7:6];
  assign line_set = lev_addr[13:8];

  // Stamp order
  cmc_tracker_order u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_en     (check_en),
    .trace0_valid (head_valid[0]),
    .trace0_stamp (stamp0),
    .trace1_valid (head_valid[1]),
    .trace1_stamp (stamp1),
    .line_valid   (line_fresh),
    .line_evict   (lev_kind),
    .line_stamp   (lev_stamp),
    .issue_first  (issue_first),
    .issue_second (issue_second),
    .enabled      (enabled),
    .synchronized (synchronized),
    .skip_flag    (skip_flag),
    .next_stamp   (next_stamp),
    .trace0_next  (trace0_next),
    .trace0_next1 (trace0_next1),
    .trace1_next1 (trace1_next1),
    .line_next    (line_next),
    .line_next1   (line_next1)
  );

  // In-flight table
  cmc_tracker_inflight u_inflight (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (~check_en),
    .a_want        (head_valid[0] & needs0),
    .a_alloc       (go_t0_first & needs0 & free_one),
    .a_line        (addr0[47:6]),
    .a_victim      (victim0),
    .a_store       (store0),
    .a_beat        (addr0[5:4]),
    .a_offset      (addr0[3:0]),
    .a_size        (size0),
    .a_data        (data0),
    .a_stamp       (stamp0),
    .a_found       (a_found),
    .a_way         (a_way),
    .b_want        (head_valid[1] & needs1),
    .b_alloc       (issue_t1 & needs1),
    .b_line        (addr1[47:6]),
    .b_victim      (victim1),
    .b_store       (store1),
    .b_beat        (addr1[5:4]),
    .b_offset      (addr1[3:0]),
    .b_size        (size1),
    .b_data        (data1),
    .b_stamp       (stamp1),
    .b_found       (b_found),
    .b_way         (b_way),
    .free_one      (free_one),
    .free_two      (free_two),
    .fill_line     (lev_addr),
    .fill_way      (lev_way),
    .fill_go       (issue_line & line_fill),
    .ride_valid    (ride_valid),
    .drain_go      (issue_drain),
    .drain_active  (drain_active),
    .drain_line    (drain_line),
    .drain_way     (drain_way),
    .drain_store   (drain_entry_store),
    .drain_beat    (drain_beat),
    .read_store    (read_store),
    .read_beat     (read_beat),
    .read_offset   (read_offset),
    .read_size     (read_size),
    .read_data     (read_data),
    .drain_stamp   (drain_stamp),
    .kill_valid    (kill_valid),
    .reaper_hold   (fill_state == 2'd2),
    .reaper_active (reaper_active)
  );

  assign drain_bank = drain_line[1:0];
  assign drain_store = drain_active & drain_entry_store;

  // Bank mirrors
  // A data operation takes the oldest record's place in the store check,
  // because the stream is held while data operations drain.
  assign cand_store = {store1, drain_active ? drain_store : store0};
  assign cand_set[0] = drain_active ? drain_line[7:2] : addr0[13:8];
  assign cand_set[1] = addr1[13:8];
  assign cand_tag[0] = drain_active ? drain_line[41:8] : addr0[47:14];
  assign cand_tag[1] = addr1[47:14];
  assign cand_beat[0] = drain_active ? drain_beat : addr0[5:4];
  assign cand_beat[1] = addr1[5:4];
  assign query_set[0] = addr0[13:8];
  assign query_set[1] = addr1[13:8];
  assign query_way[0] = victim0;
  assign query_way[1] = victim1;

  for (genvar bank = 0; bank < 4; bank++) begin : g_mirror
    assign issue_t0_bank[bank] = issue_t0 & ~malformed0 & (bank0 == 2'(bank));
    assign cand_issue[bank][0] = issue_t0_bank[bank] | (issue_drain & (drain_bank == 2'(bank)));
    assign cand_issue[bank][1] = issue_t1 & ~malformed1 & (bank1 == 2'(bank));
    assign park_go[bank] = (go_t0_first & (bank0 == 2'(bank)) & park0) | (cand_issue[bank][1] & park1);
    assign park_set[bank] = issue_t0_bank[bank] ? addr0[13:8] : addr1[13:8];
    assign park_way[bank] = issue_t0_bank[bank] ? victim0 : victim1;
    assign unpark_go[bank] = issue_line & line_fill & line_parked & (line_bank == 2'(bank));

    cmc_tracker_mirror u_mirror (
      .clk         (clk),
      .rst_n       (rst_n),
      .prev_valid  (iss_valid[bank]),
      .prev_op     (iss_request[bank].op),
      .prev_kind   (iss_request[bank].kind),
      .prev_set    (iss_request[bank].set),
      .prev_tag    (iss_request[bank].tag),
      .prev_beat   (iss_request[bank].beat),
      .cand_store  (cand_store),
      .cand_set    (cand_set),
      .cand_tag    (cand_tag),
      .cand_beat   (cand_beat),
      .cand_issue  (cand_issue[bank]),
      .cand_ok     (cand_ok[bank]),
      .fill_set    (line_set),
      .fill_way    (lev_way),
      .fill_parked (fill_parked[bank]),
      .fill_ready  (fill_ready[bank]),
      .query_set   (query_set),
      .query_way   (query_way),
      .park_ok     (park_ok[bank]),
      .park_go     (park_go[bank]),
      .park_set    (park_set[bank]),
      .park_way    (park_way[bank]),
      .unpark_go   (unpark_go[bank])
    );
  end

  assign store_ok0 = cand_ok[bank0][0];
  assign store_ok1 = cand_ok[bank1][1];
  assign store_ok_drain = cand_ok[drain_bank][0];
  assign park0 = needs0 & ~a_found & park_ok[bank0][0];
  assign park1 = needs1 & ~b_found & park_ok[bank1][1];
  assign line_parked = fill_parked[line_bank];
  assign line_ready = fill_ready[line_bank];

  // Stream stalls
  // Data operations, a fill that reads its row first, and the reaper hold
  // the stamp stream.
  assign stream = enabled & ~drain_active & (fill_state == 2'd0) & ~reaper_active;

  // Oldest trace record
  assign overflow_due = (overflow_count == 8'd255);
  assign overflow0 = needs0 & ~free_one;
  assign room_first0 = ~needs0 | free_one | overflow_due;
  assign ready_first0 = malformed0 | (room_first0 & store_ok0);
  assign ready_second0 = malformed0 | store_ok0;
  assign room1 = ~needs1 | ((needs0 & free_one) ? free_two : free_one);

  // Line head
  // A fill whose row is parked takes one slot. Without a parked row it reads
  // the row first. A fill waits until its row was parked at least three slots
  // ago, so that the bank has built the row before the fill writes it.
  assign line_one_slot = ~line_fill | line_ready;
  assign line_read_first = line_fill & ~line_parked;

  // First event
  assign go_t0_first = stream & trace0_next & ready_first0;
  assign go_line_first = stream & ~trace0_next & line_next & line_one_slot;
  assign go_fill_read = stream & ~trace0_next & line_next & line_read_first;
  assign go_fill_forced = enabled & (fill_state == 2'd2) & line_next;
  assign own_first0 = malformed0 | skip_flag | overflow0;

  // Second event
  // The oldest record follows a line event only when that is an eviction and
  // the record takes no table entry. A fill would need the in-flight search to
  // know whether data operations come next, and an allocation would make the
  // table wait for lev_, which arrives too late for either in one cycle.
  assign t0_second_ready = stream & ~trace0_next & trace0_next1 & ~needs0 & ready_second0 & ~(skip_flag & malformed0);
  assign go_t1_second = go_t0_first & trace1_next1 & (malformed1 | (room1 & store_ok1)) & (malformed0 | malformed1 | (bank1 != bank0)) & ~(own_first0 & malformed1);
  assign go_line_second = go_t0_first & ~trace1_next1 & line_next1 & line_one_slot & (malformed0 | (line_bank != bank0));
  assign go_t0_second = t0_second_ready & line_next & ~line_fill & (malformed0 | (bank0 != line_bank));

  assign issue_t0 = go_t0_first | go_t0_second;
  assign issue_t1 = go_t1_second;
  assign issue_line = go_line_first | go_line_second | go_fill_forced;
  assign issue_drain = enabled & drain_active & store_ok_drain;
  assign issue_first = go_t0_first | go_line_first | go_fill_forced;
  assign issue_second = go_t1_second | go_line_second | go_t0_second;

  // Checking off
  assign discard = ~check_en;
  assign discard_line = discard & line_fresh;

  always_comb begin
    if (discard) begin
      consume = {1'b0, head_valid[0]} + {1'b0, head_valid[1]};
    end else begin
      consume = {1'b0, issue_t0} + {1'b0, issue_t1};
    end
  end

  // Fill row read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= 2'd0;
    end else if (!check_en) begin
      fill_state <= 2'd0;
    end else begin
      case (fill_state)
        2'd0: fill_state <= go_fill_read ? 2'd1 : 2'd0;
        2'd1: fill_state <= 2'd2;
        default: fill_state <= 2'd0;
      endcase
    end
  end

  // Table full wait
  assign blocked_full = enabled & trace0_next & overflow0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= 8'd0;
    end else if (blocked_full & ~go_t0_first) begin
      if (!overflow_due) begin
        overflow_count <= overflow_count + 8'd1;
      end
    end else begin
      overflow_count <= 8'd0;
    end
  end

  // Checks judge only after a reset has been seen. The flag feeds the checks
  // alone, so synthesis drops it.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Lane choice per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_cmd
    always_comb begin
      if (issue_t0_bank[bank]) begin
        cmd_next[bank] = CMD_LANE0;
      end else if (cand_issue[bank][1]) begin
        cmd_next[bank] = CMD_LANE1;
      end else if (((issue_line | go_fill_read) & (line_bank == 2'(bank))) | (issue_drain & (drain_bank == 2'(bank)))) begin
        cmd_next[bank] = CMD_OP;
      end else begin
        cmd_next[bank] = CMD_NONE;
      end
    end
  end

  // Access lanes
  always_comb begin
    lane0_request.op = OP_ACCESS;
    lane0_request.kind = kind0;
    lane0_request.src = head0_lane ? SRC_LANE1 : SRC_LANE0;
    lane0_request.stamp = stamp0;
    lane0_request.set = addr0[13:8];
    lane0_request.tag = addr0[47:14];
    lane0_request.beat = addr0[5:4];
    lane0_request.offset = addr0[3:0];
    lane0_request.size = size0;
    lane0_request.data = data0;
    lane0_request.way = (needs0 & a_found) ? a_way : victim0;
    lane0_request.secondary = needs0 & a_found;
    lane0_request.park = park0;
    lane0_request.ride = 1'b0;
    lane0_request.rep_hit = hit0;
    lane0_request.rep_way = hit_way0;
    lane0_request.rep_victim = victim0;
    lane0_request.rep_wb = writeback0;
    lane0_request.rep_state = state0;
  end

  always_comb begin
    lane1_request.op = OP_ACCESS;
    lane1_request.kind = kind1;
    lane1_request.src = head1_lane ? SRC_LANE1 : SRC_LANE0;
    lane1_request.stamp = stamp1;
    lane1_request.set = addr1[13:8];
    lane1_request.tag = addr1[47:14];
    lane1_request.beat = addr1[5:4];
    lane1_request.offset = addr1[3:0];
    lane1_request.size = size1;
    lane1_request.data = data1;
    lane1_request.way = (needs1 & b_found) ? b_way : victim1;
    lane1_request.secondary = needs1 & b_found;
    lane1_request.park = park1;
    lane1_request.ride = 1'b0;
    lane1_request.rep_hit = hit1;
    lane1_request.rep_way = hit_way1;
    lane1_request.rep_victim = victim1;
    lane1_request.rep_wb = writeback1;
    lane1_request.rep_state = state1;
  end

  // Operation lane
  always_comb begin
    if (fill_state == 2'd2) begin
      line_op = OP_FILL;
    end else if (!line_fill) begin
      line_op = OP_EVICT;
    end else if (line_one_slot) begin
      line_op = OP_FILL;
    end else begin
      line_op = OP_FILL_READ;
    end
  end

  assign line_ride = ride_valid & (line_op == OP_FILL);

  always_comb begin
    op_request.secondary = 1'b0;
    op_request.park = 1'b0;
    op_request.rep_hit = 1'b0;
    op_request.rep_way = 2'd0;
    op_request.rep_victim = 2'd0;
    op_request.rep_wb = 1'b0;
    op_request.rep_state = 4'd0;
    op_request.beat = read_beat;
    op_request.offset = read_offset;
    op_request.size = read_size;
    op_request.data = read_data;
    if (drain_active) begin
      op_request.op = OP_DATA;
      op_request.kind = read_store ? KIND_STORE[1:0] : KIND_LOAD[1:0];
      op_request.src = SRC_DATA;
      op_request.stamp = drain_stamp;
      op_request.set = drain_line[7:2];
      op_request.tag = drain_line[41:8];
      op_request.way = drain_way;
      op_request.ride = 1'b0;
    end else begin
      op_request.op = line_op;
      op_request.kind = (line_ride & read_store) ? KIND_STORE[1:0] : KIND_LOAD[1:0];
      op_request.src = SRC_LINE;
      op_request.stamp = lev_stamp;
      op_request.set = line_set;
      op_request.tag = lev_addr[47:14];
      op_request.way = lev_way;
      op_request.ride = line_ride;
    end
  end

  // Bank request registers
  // Each bank's request is picked here, before its register, so that the
  // register drives the bank's input register over wire alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        iss_valid[bank] <= (cmd_next[bank] != CMD_NONE);
      end
    end
  end

  // The lane picked for each bank depends only on the stamp order and the
  // banks of the heads, never on the in-flight search or the mirrors, so that
  // the 150-bit select starts early. Only the valid waits for the decision.
  // A trace record goes first when it holds the next stamp and nothing stalls
  // the stream. Otherwise a line or data operation goes first, and only the
  // oldest record can follow it, to another bank.
  assign lanes_open = ~drain_active & (fill_state == 2'd0);

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    logic          pick_lane0;
    logic          pick_lane1;
    bank_request_t request;

    assign pick_lane0 = lanes_open & ~malformed0 & (bank0 == 2'(bank)) & (trace0_next | (line_bank != 2'(bank)));
    assign pick_lane1 = lanes_open & trace0_next & ~pick_lane0 & ~malformed1 & (bank1 == 2'(bank)) & trace1_next1;

    always_comb begin
      if (pick_lane0) begin
        request_next[bank] = lane0_request;
      end else if (pick_lane1) begin
        request_next[bank] = lane1_request;
      end else begin
        request_next[bank] = op_request;
      end
    end

    // The register loads in every slot. The issue decision comes too late in the cycle to
    // enable a clock gate, which sits ahead of the register's own tree (-223 ps at the clock
    // tree stage), and a bank reads the request only with iss_valid.
    always_ff @(posedge clk) begin
      request <= request_next[bank];
    end

    assign iss_request[bank] = request;

    // The early pick must agree with the decision
    always @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert ((cmd_next[bank] != CMD_LANE0) || pick_lane0);
        assert ((cmd_next[bank] != CMD_LANE1) || pick_lane1);
        assert ((cmd_next[bank] != CMD_OP) || (!pick_lane0 && !pick_lane1));
      end
    end
  end

  // One FILL at most per slot, since FILLs use the operation lane alone
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ($countones({iss_valid[0] && (iss_request[0].op == OP_FILL), iss_valid[1] && (iss_request[1].op == OP_FILL),
                          iss_valid[2] && (iss_request[2].op == OP_FILL), iss_valid[3] && (iss_request[3].op == OP_FILL)}) <= 1);
    end
  end

  // Line buffer advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_lev_take <= 1'b0;
      iss_lev_drop <= 1'b0;
      iss_lev_bank <= 2'd0;
    end else begin
      iss_lev_take <= issue_line | discard_line;
      iss_lev_drop <= discard_line;
      iss_lev_bank <= line_bank;
    end
  end

  // Own classes
  // Only the first event of a cycle can carry STAMP or OVERFLOW, and a second
  // malformed record waits when the first has an own class, so at most one
  // own mismatch leaves the issue stage per cycle.
  assign own_from_t1 = issue_t1 & malformed1;
  assign own_from_line = (go_line_first | go_fill_forced) & skip_flag;
  assign own_class_next[0] = (issue_t0 & malformed0) | own_from_t1;
  assign own_class_next[1] = skip_flag & issue_first;
  assign own_class_next[2] = go_t0_first & overflow0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      evt_access <= 2'd0;
    end else begin
      own_valid <= |own_class_next;
      evt_access <= {1'b0, issue_t0 & ~malformed0} + {1'b0, issue_t1 & ~malformed1};
    end
  end

  always_ff @(posedge clk) begin
    own_class <= own_class_next;
    if (own_from_t1) begin
      own_stamp <= stamp1;
      own_src <= head1_lane ? SRC_LANE1 : SRC_LANE0;
      own_addr <= addr1[37:6];
    end else if (own_from_line) begin
      own_stamp <= lev_stamp;
      own_src <= SRC_LINE;
      own_addr <= lev_addr[37:6];
    end else begin
      own_stamp <= stamp0;
      own_src <= head0_lane ? SRC_LANE1 : SRC_LANE0;
      own_addr <= addr0[37:6];
    end
  end

endmodule
