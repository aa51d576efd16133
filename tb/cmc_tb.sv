// Self-checking top-level testbench of cmc_top
`timescale 1ns / 1ps

module cmc_tb;
  import cmc_pkg::*;
  import cmc_model_pkg::*;
  import cmc_cache_pkg::*;
  import cmc_cases_pkg::*;
  import cmc_scoreboard_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ECC_INJ = 12'h00C;
  localparam bit [11:0] REG_LOG_COUNT = 12'h010;
  localparam bit [11:0] REG_LOG_LO = 12'h014;
  localparam bit [11:0] REG_LOG_HI = 12'h018;
  localparam bit [11:0] REG_LOG_POP = 12'h01C;
  localparam bit [11:0] REG_STAMP = 12'h020;
  localparam bit [11:0] REG_CNT = 12'h100;
  localparam bit [31:0] ID_VALUE = 32'h434D_4301;

  localparam bit [31:0] CTRL_CHECK = 32'h1;
  localparam bit [31:0] CTRL_STOP = 32'h2;
  localparam bit [31:0] CTRL_LOG = 32'h4;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABANDONED = 2;

  localparam real HCLK_NS = 5.0;
  localparam real RESET_NS = 20.0;

  // Ports
  logic clk = 0;
  logic rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic [1:0] trace_valid = 0;
  logic [383:0] trace_record = 0;
  logic trace_ready;
  logic trig_mismatch;
  logic trig_stop;
  logic [7:0] trig_summary;
  logic line_valid = 0;
  logic line_kind = 0;
  logic [47:6] line_addr = 0;
  logic [1:0] line_way = 0;
  logic [15:0] line_stamp = 0;
  logic [511:0] line_data = 0;
  logic line_ready;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [31:0] ahb_hwdata = 0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  // Another slave on the bus can stretch the address phase
  logic other_slave_wait = 0;
  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

  cmc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .trace_valid(trace_valid),
    .trace_record(trace_record),
    .trace_ready(trace_ready),
    .trig_mismatch(trig_mismatch),
    .trig_stop(trig_stop),
    .trig_summary(trig_summary),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_addr(line_addr),
    .line_way(line_way),
    .line_stamp(line_stamp),
    .line_data(line_data),
    .line_ready(line_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name = "traffic";
  int unsigned seed = 1;
  real period_ns = 1.149;
  real watchdog_us = 600.0;
  bit clocks_on = 0;

  cmc_checker_model model;
  cmc_cache cache;
  cmc_scoreboard sb;
  cmc_random rng;

  longint edge_no = 0;
  cmc_item trace_q[$];
  cmc_item line_q[$];
  cmc_item lane0_item;
  cmc_item lane1_item;
  cmc_item line_item;
  bit trace_busy = 0;
  bit line_busy = 0;
  longint accepted = 0;
  longint accepted_trace = 0;
  longint accepted_line = 0;
  bit prev_stop = 0;
  bit judging = 0;
  bit stop_may_fall = 0;
  longint pulses_after_reset_from = -1;
  longint line_edges[$];
  bit keep_line_edges = 0;
  int first_cycle_misses = 0;

  // Figures
  real fig_dual = -1.0;
  real fig_dual_full = -1.0;
  real fig_single = -1.0;
  real fig_fill = -1.0;
  real fig_latency = -1.0;
  real fig_line = -1.0;

  // Clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  initial begin
    wait (clocks_on);
    #(0.1 + 4.8 * (seed % 97) / 97.0);
    forever begin
      #(HCLK_NS / 2.0) hclk = 1;
      #(HCLK_NS / 2.0) hclk = 0;
    end
  end

  function automatic void fail(string text);
    sb.fail(text);
  endfunction

  // Core clock edge: handshakes, triggers and the channel drivers
  always @(posedge clk) begin
    edge_no++;
    if (!rst_n && (trace_ready || line_ready))
      fail($sformatf("edge %0d: trace_ready %0b line_ready %0b while rst_n is low", edge_no, trace_ready, line_ready));

    if (trace_busy && trace_ready) begin
      if (lane0_item != null)
        take(lane0_item, 1);
      if (lane1_item != null)
        take(lane1_item, 1);
      lane0_item = null;
      lane1_item = null;
      trace_busy = 0;
    end
    if (line_busy && line_ready) begin
      take(line_item, 0);
      if (keep_line_edges)
        line_edges.push_back(edge_no);
      line_item = null;
      line_busy = 0;
    end

    // Outputs are judged only once the power-on reset has acted
    if (!judging) begin
      prev_stop = trig_stop;
    end else if (trig_mismatch) begin
      pulse_t pulse;
      pulse.edge_no = edge_no - 1;
      pulse.summary = trig_summary;
      sb.pulses.push_back(pulse);
      if (pulses_after_reset_from >= 0 && edge_no > pulses_after_reset_from)
        fail($sformatf("edge %0d: trigger after a core reset with checking off", edge_no));
    end else if (trig_summary != 0) begin
      fail($sformatf("edge %0d: trig_summary %08b without trig_mismatch", edge_no, trig_summary));
    end
    if (judging) begin
      if (trig_stop && !prev_stop && !trig_mismatch)
        fail($sformatf("edge %0d: trig_stop rose without a mismatch", edge_no));
      if (!trig_stop && prev_stop && !stop_may_fall)
        fail($sformatf("edge %0d: trig_stop fell", edge_no));
      prev_stop = trig_stop;
    end

    drive_trace();
    drive_line();
  end

  function automatic void take(cmc_item item, bit is_trace);
    item.accept_edge = edge_no;
    accepted++;
    if (is_trace) begin
      accepted_trace++;
      void'(trace_q.pop_front());
    end else begin
      accepted_line++;
      void'(line_q.pop_front());
    end
  endfunction

  function automatic bit [191:0] junk_record();
    return {rng.next(), rng.next(), rng.next()};
  endfunction

  function automatic void drive_trace();
    cmc_item head;
    if (trace_busy)
      return;
    trace_valid <= 0;
    if (rng.chance(25))
      trace_record <= {junk_record(), junk_record()};
    if (trace_q.size() == 0)
      return;
    head = trace_q[0];
    if (head.gap > 0) begin
      head.gap--;
      return;
    end
    if (head.lane == 0 && head.pair) begin
      if (trace_q.size() < 2)
        return;
      if (trace_q[1].lane != 1)
        fail($sformatf("bench: record paired on lane 1 was placed on lane %0d", trace_q[1].lane));
      lane0_item = head;
      lane1_item = trace_q[1];
    end else if (head.lane == 0) begin
      lane0_item = head;
    end else begin
      lane1_item = head;
    end
    begin
      bit [191:0] record0, record1;
      record0 = junk_record();
      record1 = junk_record();
      if (lane0_item != null)
        record0 = lane0_item.rec;
      if (lane1_item != null)
        record1 = lane1_item.rec;
      trace_record <= {record1, record0};
      trace_valid <= {lane1_item != null, lane0_item != null};
    end
    trace_busy = 1;
  endfunction

  function automatic void drive_line();
    cmc_item head;
    if (line_busy)
      return;
    line_valid <= 0;
    if (rng.chance(10)) begin
      line_data <= {junk_record(), junk_record(), junk_record()[127:0]};
      line_addr <= 42'(rng.next());
      line_kind <= 1'(rng.next());
    end
    if (line_q.size() == 0)
      return;
    head = line_q[0];
    if (head.gap > 0) begin
      head.gap--;
      return;
    end
    line_item = head;
    line_valid <= 1;
    line_kind <= head.line_kind;
    line_addr <= head.line;
    line_way <= head.way;
    line_stamp <= head.stamp;
    line_data <= head.line_data;
    line_busy = 1;
  endfunction

  // rst_n must clear both ready outputs without a clock edge
  always @(negedge rst_n) begin
    if (clocks_on) begin
      #0.001;
      if (trace_ready || line_ready)
        fail("trace_ready or line_ready still high 1 ps after rst_n fell");
    end
  end

  // ahb_hreadyout is 1 whenever hresetn is low, with or without hclk. Only the first
  // failure is reported at once, since every later AHB reset of the run would repeat it.
  int hready_faults = 0;

  always @(negedge hresetn or negedge ahb_hreadyout) begin
    #0.001;
    if (!hresetn && !ahb_hreadyout) begin
      if (hready_faults == 0)
        fail($sformatf("%0.3f ns: ahb_hreadyout is 0 while hresetn is low", $realtime));
      hready_faults++;
    end
  end

  // Records from the emulated cache to the model and the channel queues
  function automatic void feed();
    while (cache.out.size() > 0) begin
      cmc_item item;
      item = cache.out.pop_front();
      model.apply(item);
      if (item.is_line)
        line_q.push_back(item);
      else
        trace_q.push_back(item);
    end
    if (!model.check_en)
      cache.intents.delete();
    sb.collect(model, cache);
  endfunction

  function automatic void generate_steps(int count);
    repeat (count)
      cache.step();
    feed();
  endfunction

  task automatic wait_idle();
    longint last_edge;
    longint last_count;
    cache.close_pair();
    last_edge = edge_no;
    last_count = accepted;
    while (trace_q.size() > 0 || line_q.size() > 0 || trace_busy || line_busy) begin
      @(posedge clk);
      if (accepted != last_count) begin
        last_count = accepted;
        last_edge = edge_no;
      end else if (edge_no - last_edge > 4000) begin
        fail($sformatf("edge %0d: no record taken for 4000 cycles, %0d trace and %0d line records waiting (trace_ready %0b line_ready %0b)",
                       edge_no, trace_q.size(), line_q.size(), trace_ready, line_ready));
        if (trace_q.size() > 0)
          $display("  trace head: record %0d pair %0b gap %0d %s", trace_q[0].seq, trace_q[0].pair,
                   trace_q[0].gap, trace_q[0].describe());
        if (line_q.size() > 0)
          $display("  line head: %s", line_q[0].describe());
        finish_bench();
      end
    end
  endtask

  task automatic quiesce(int drain = 40);
    cache.close_pair();
    feed();
    wait_idle();
    repeat (drain) @(posedge clk);
  endtask

  // AHB-Lite master. Inputs change shortly after the hclk edge, because
  // nonblocking assignments in an initial block would race the DUT.
  localparam real DRIVE_NS = 0.1;

  task automatic ahb_address(bit sel, bit [11:0] addr, bit write, bit [2:0] size, bit [1:0] trans);
    #(DRIVE_NS);
    ahb_hsel = sel;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_htrans = trans;
  endtask

  task automatic ahb_idle();
    #(DRIVE_NS);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_data(bit [31:0] wdata);
    #(DRIVE_NS);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
  endtask

  task automatic ahb_transfer(input bit [11:0] addr, input bit write, input bit [31:0] wdata,
                              input bit [2:0] size, input bit [1:0] trans, output bit [31:0] rdata,
                              output int resp, output int waits);
    rdata = 0;
    resp = RESP_ABANDONED;
    waits = 0;
    @(posedge hclk);
    if (!hresetn)
      return;
    ahb_address(1, addr, write, size, trans);
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        return;
      end
    end while (!ahb_hready);
    ahb_data(wdata);
    forever begin
      @(posedge hclk);
      if (!hresetn)
        return;
      if (ahb_hresp) begin
        if (ahb_hreadyout) begin
          fail($sformatf("AHB 0x%03h: ERROR response of one cycle", addr));
        end else begin
          @(posedge hclk);
          if (!hresetn)
            return;
          if (!ahb_hresp || !ahb_hreadyout)
            fail($sformatf("AHB 0x%03h: second cycle of the ERROR response has hresp %0b hreadyout %0b",
                           addr, ahb_hresp, ahb_hreadyout));
        end
        resp = RESP_ERROR;
        return;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        resp = RESP_OKAY;
        return;
      end
      waits++;
      if (waits > 1000) begin
        fail($sformatf("AHB 0x%03h: no response in 1000 cycles", addr));
        finish_bench();
      end
    end
  endtask

  function automatic void note_write(bit [11:0] addr, bit [31:0] value);
    case (addr)
      REG_CTRL:
        model.write_ctrl(value);
      REG_STATUS:
        if (value[0])
          model.stop = 0;
      REG_ECC_INJ:
        model.arm_inject(value);
      REG_LOG_POP:
        model.pop_log();
      default: ;
    endcase
  endfunction

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    int resp, waits;
    ahb_transfer(addr, 0, 0, 3'd2, 2'b10, value, resp, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("read of 0x%03h: %s", addr, (resp == RESP_ERROR) ? "ERROR response" : "abandoned"));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value);
    int resp, waits;
    bit [31:0] unused;
    if (addr == REG_STATUS && value[0])
      stop_may_fall = 1;
    ahb_transfer(addr, 1, value, 3'd2, 2'b10, unused, resp, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("write of 0x%03h: %s", addr, (resp == RESP_ERROR) ? "ERROR response" : "abandoned"));
    else
      note_write(addr, value);
    repeat (2) @(posedge clk);
    stop_may_fall = 0;
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value & mask, expected & mask));
  endtask

  // Log entries: read the oldest, then pop it
  task automatic drain_log(string what);
    bit [31:0] count, low, high;
    reg_read(REG_LOG_COUNT, count);
    if (count != 32'(model.log_count))
      fail($sformatf("%s: LOG_COUNT %0d, expected %0d", what, count, model.log_count));
    for (int i = 0; i < int'(count) && i < 300; i++) begin
      reg_read(REG_LOG_LO, low);
      reg_read(REG_LOG_HI, high);
      reg_write(REG_LOG_POP, 0);
      sb.log_seen({high, low});
    end
    if (count != 0) begin
      expect_reg(REG_LOG_COUNT, 0, {what, " after draining the log"});
      expect_reg(REG_LOG_LO, 0, {what, " empty log"});
    end
    if (sb.log_wait.size() != 0) begin
      fail($sformatf("%s: %0d expected log entries were never read", what, sb.log_wait.size()));
      $display("  first missing: %s", sb.log_wait[0].describe());
      sb.log_wait.delete();
    end
  endtask

  task automatic check_counters(string what, bit high = 0);
    bit [31:0] value;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      reg_read(REG_CNT + 12'(8 * i), value);
      if (value != model.count[i][31:0])
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, i, value, model.count[i]));
      if (high) begin
        reg_read(REG_CNT + 12'(8 * i + 4), value);
        if (value != 32'(model.count[i][47:32]))
          fail($sformatf("%s: counter %0d high word reads 0x%08h", what, i, value));
      end
    end
  endtask

  task automatic check_registers(string what, bit full);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    if (value != {29'b0, model.log_count == 0, model.log_count == LOG_DEPTH, model.stop})
      fail($sformatf("%s: STATUS 0x%08h, expected stop %0b log_full %0b log_empty %0b", what, value,
                     model.stop, model.log_count == LOG_DEPTH, model.log_count == 0));
    if (trig_stop != model.stop)
      fail($sformatf("%s: trig_stop %0b, expected %0b", what, trig_stop, model.stop));
    reg_read(REG_STAMP, value);
    if (value[16] != (model.check_en && model.synced))
      fail($sformatf("%s: STAMP synchronized bit %0b, expected %0b", what, value[16], model.check_en && model.synced));
    else if (value[16] && value[15:0] != model.next_stamp)
      fail($sformatf("%s: STAMP next %0d, expected %0d", what, value[15:0], model.next_stamp));
    drain_log(what);
    check_counters(what, full);
    if (full)
      expect_reg(REG_CTRL, {29'b0, model.log_en, model.stop_en, model.check_en}, what);
  endtask

  // Every expectation since the last checkpoint is met
  task automatic checkpoint(string what, bit full = 0, int drain = 48);
    quiesce(drain);
    sb.check_intents();
    sb.check_triggers(0, what);
    check_registers(what, full);
    if (sb.errors > sb.max_errors)
      finish_bench();
    sb.note($sformatf("%s checked at %0.1f ns, %0d records so far", what, $realtime, accepted));
  endtask

  // Resets
  task automatic power_on();
    rst_n = 0;
    hresetn = 0;
    clocks_on = 1;
    #0.001;
    if (!ahb_hreadyout)
      fail("power-on: ahb_hreadyout is 0 with hresetn low before the first hclk edge");
    #(50.0 + rng.below(2000) / 1000.0);
    rst_n = 1;
    #(rng.below(3000) / 1000.0);
    hresetn = 1;
    wait_ready("power-on reset");
    wait_registers();
    repeat (4) @(posedge clk);
    if (trig_mismatch || trig_stop || trig_summary != 0)
      fail("trigger outputs not clear after the power-on reset");
    judging = 1;
  endtask

  task automatic wait_ready(string what);
    int cycles;
    cycles = 0;
    while (!(trace_ready && line_ready)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("%s: trace_ready and line_ready stay low 200 cycles after the reset", what));
        return;
      end
    end
  endtask

  // The slave answers ERROR until its hclk copy of rst_n is released, at the third or fourth
  // hclk edge after rst_n rises (specification, Reset implementation), and ready may rise
  // before that, so register accesses after a core reset wait four hclk edges after ready
  task automatic wait_registers();
    repeat (4) @(posedge hclk);
  endtask

  // Core-domain reset seen by the model and the scoreboard
  function automatic void core_reset_model();
    model.reset();
    sb.intents.delete();
    sb.log_wait.delete();
  endfunction

  task automatic enable(bit [31:0] ctrl, bit empty_cache = 1);
    quiesce(20);
    if (empty_cache)
      cache.reset();
    reg_write(REG_CTRL, ctrl);
  endtask

  // Runs
  // Helpers for directed traffic
  function automatic cmc_item warm_access(int bank, int lane, bit pair, bit loads_only = 0, int sets = 8);
    int set, way, size, offset;
    bit [2:0] kind;
    set = int'(rng.below(32'(sets)));
    way = int'(rng.below(4));
    size = int'(rng.below(4));
    offset = int'(rng.below(32'(64 >> size))) << size;
    kind = (loads_only || rng.chance(50)) ? KIND_LOAD : KIND_STORE;
    return cache.put_access(kind, cache.addr_of(bank, set, 34'(way + 1), offset), 2'(size), 0, lane, pair, 0);
  endfunction

  // A hit whose reported writeback is wrong
  function automatic cmc_item faulty_hit(int bank, int sets = 4);
    cmc_item item;
    item = warm_access(bank, int'(rng.below(2)), 0, 0, sets);
    if (item == null) begin
      cache.complete_all();
      item = warm_access(bank, int'(rng.below(2)), 0, 0, sets);
    end
    item.rec.writeback = !item.rec.writeback;
    item.note = "FAULT_WRITEBACK";
    cache.intend(item.rec.stamp, CLS_WRITEBACK);
    return item;
  endfunction

  // Issue span from the triggers of the first and the last record of a phase
  task automatic bracket_span(string what, output longint span);
    quiesce(40);
    if (sb.pulses.size() != 2) begin
      fail($sformatf("%s: %0d trigger pulses, expected the two of the first and last record", what, sb.pulses.size()));
      span = -1;
    end else begin
      span = sb.pulses[1].edge_no - sb.pulses[0].edge_no + 1;
    end
  endtask

  function automatic void set_faults(bit all, int percent);
    foreach (cache.fault_enable[i])
      cache.fault_enable[i] = all;
    cache.fault_pct = percent;
  endfunction

  // Workload: the stated rates, the trigger latency, then mixed traffic for power
  task automatic run_workload();
    real start_ns;
    power_on();
    enable(CTRL_CHECK | CTRL_LOG);
    for (int b = 0; b < 4; b++)
      warm_bank(cache, b, 0, 8);
    feed();
    checkpoint("warm-up");
    phase_dual();
    phase_dual_full();
    phase_single();
    phase_fill();
    phase_line();
    phase_latency();

    start_ns = $realtime;
    cache.sets_used = 8;
    cache.tags_used = 6;
    cache.pair_pct = 70;
    cache.trace_gap_pct = 10;
    cache.line_gap_pct = 10;
    cache.stall_pct = 0;
    generate_steps(4000);
    quiesce(20);
    $display("FIGURE mixed_start_ns %0.1f", start_ns);
    $display("FIGURE mixed_end_ns %0.1f", $realtime);
    checkpoint("workload end", 1);

    $display("FIGURE dual_bank_rate %0.3f", fig_dual);
    $display("FIGURE dual_bank_rate_table_full %0.3f", fig_dual_full);
    $display("FIGURE single_bank_rate %0.3f", fig_single);
    $display("FIGURE fill_bank_cycles %0.3f", fig_fill);
    $display("FIGURE trigger_latency_cycles %0.0f", fig_latency);
    $display("FIGURE line_rate %0.3f", fig_line);
    $display("FIGURE cycles %0d", edge_no);
    if (fig_line < 0.5)
      fail($sformatf("line rate %0.3f records per cycle, the specification states one every two cycles", fig_line));
  endtask

  task automatic phase_dual();
    cmc_item first, last, item;
    longint span;
    int pairs;
    pairs = 300;
    for (int k = 0; k < pairs; k++)
      for (int lane = 0; lane < 2; lane++) begin
        item = warm_access((2 * k + lane) % 4, lane, lane == 0);
        if (k == 0 && lane == 0)
          first = item;
        if (k == pairs - 1 && lane == 1)
          last = item;
      end
    cache.corrupt_state(first);
    cache.corrupt_state(last);
    feed();
    bracket_span("dual-bank phase", span);
    fig_dual = (span > 0) ? 2.0 * pairs / span : 0.0;
    sb.note($sformatf("dual-bank phase: %0d records in %0d cycles", 2 * pairs, span));
    checkpoint("dual-bank phase");
  endtask

  // Pairs of hits while every entry of the in-flight table is held by a miss. Only a
  // miss waits for an entry, so the table's back-pressure must not slow these.
  task automatic phase_dual_full();
    cmc_item first, last, item;
    bit [41:0] held[IN_FLIGHT_DEPTH];
    longint span;
    int pairs, saved;
    pairs = 100;
    saved = cache.max_bank_misses;
    cache.max_bank_misses = IN_FLIGHT_DEPTH / 4;
    cache.close_pair();
    for (int i = 0; i < IN_FLIGHT_DEPTH; i++) begin
      held[i] = {34'h3A0 + 34'(i % 8), 6'(40 + i / 8), 2'(i % 4)};
      must(cache.put_access(KIND_LOAD, {held[i], 6'd0}, 3, 0, 0, 0, 0), "miss held through the full-table phase");
    end
    if (cache.waiting_total() != IN_FLIGHT_DEPTH)
      fail($sformatf("full-table phase: %0d missed accesses outstanding, expected %0d",
                     cache.waiting_total(), IN_FLIGHT_DEPTH));
    for (int k = 0; k < pairs; k++)
      for (int lane = 0; lane < 2; lane++) begin
        item = warm_access((2 * k + lane + 1) % 4, lane, lane == 0);
        must(item, "hit while the table is full");
        if (k == 0 && lane == 0)
          first = item;
        if (k == pairs - 1 && lane == 1)
          last = item;
      end
    cache.corrupt_state(first);
    cache.corrupt_state(last);
    foreach (held[i])
      finish_line(cache, held[i], 0);
    cache.max_bank_misses = saved;
    feed();
    bracket_span("full-table phase", span);
    fig_dual_full = (span > 0) ? 2.0 * pairs / span : 0.0;
    sb.note($sformatf("full-table phase: %0d records in %0d cycles with %0d misses outstanding",
                      2 * pairs, span, IN_FLIGHT_DEPTH));
    if (fig_dual_full < 2.0)
      fail($sformatf("full-table phase: %0.3f records per cycle, the specification states two per cycle to different banks",
                     fig_dual_full));
    checkpoint("full-table phase");
  endtask

  task automatic phase_single();
    cmc_item first, last;
    longint span;
    int start, rounds;
    rounds = 100;
    start = cache.out.size();
    case_r5(cache, 0, 0, 8, rounds);
    first = cache.out[start];
    last = cache.out[cache.out.size() - 1];
    cache.corrupt_state(first);
    cache.corrupt_state(last);
    feed();
    bracket_span("single-bank phase", span);
    fig_single = (span > 0) ? 4.0 * rounds / span : 0.0;
    sb.note($sformatf("single-bank phase (load X, store X, load Y, store Y): %0d records in %0d cycles", 4 * rounds, span));
    checkpoint("single-bank phase");
  endtask

  // Loads in bank 1, with misses into empty ways and their fills, at most four outstanding
  task automatic phase_fill();
    cmc_item first, last, item;
    longint span;
    int start, next_line, lane, trace_count, fill_count, evict_count;
    bit [41:0] cold;
    lane = 0;
    start = cache.out.size();
    first = warm_access(1, lane, 1, 1);
    lane = 1;
    next_line = 0;
    while (next_line < 96 || cache.misses.size() > 0) begin
      foreach (cache.misses[i])
        if (cache.events - cache.misses[i].born >= 8) begin
          void'(cache.put_line(cache.misses[i].line, 0));
          break;
        end
      if (next_line < 96 && cache.bank_misses(1) < 4) begin
        cold = {34'h100 + 34'(next_line % 4), 6'(8 + next_line / 4), 2'd1};
        void'(cache.put_access(KIND_LOAD, {cold, 6'(8 * (next_line % 8))}, 3, 0, lane, lane == 0, 0));
        lane = 1 - lane;
        next_line++;
      end
      repeat (2) begin
        void'(warm_access(1, lane, lane == 0, 1));
        lane = 1 - lane;
      end
    end
    last = warm_access(1, lane, 0, 1);
    trace_count = 0;
    fill_count = 0;
    evict_count = 0;
    for (int i = start; i < cache.out.size(); i++)
      if (!cache.out[i].is_line)
        trace_count++;
      else if (cache.out[i].line_kind)
        evict_count++;
      else
        fill_count++;
    cache.corrupt_state(first);
    cache.corrupt_state(last);
    feed();
    bracket_span("fill phase", span);
    fig_fill = (span > 0) ? real'(span - trace_count - evict_count) / fill_count : 99.0;
    sb.note($sformatf("fill phase: %0d accesses, %0d evictions and %0d fills of bank 1 in %0d cycles",
                      trace_count, evict_count, fill_count, span));
    checkpoint("fill phase");
  endtask

  // Misses in bank 2 that evict valid lines, so two line records come with each miss
  task automatic phase_line();
    int k, n;
    bit [41:0] line;
    line_edges.delete();
    keep_line_edges = 1;
    k = 0;
    for (int unit = 0; unit < 160; unit++) begin
      while (cache.bank_misses(2) < 4) begin
        line = {34'h200 + 34'(k), 6'(k % 8), 2'd2};
        void'(cache.put_access(KIND_LOAD, {line, 6'd0}, 3, 0, 0, 0, 0));
        k++;
      end
      finish_line(cache, cache.misses[0].line);
    end
    cache.complete_all(0);
    feed();
    quiesce(20);
    keep_line_edges = 0;
    n = line_edges.size();
    if (n < 40) begin
      fail($sformatf("line phase: only %0d line records", n));
      fig_line = 0.0;
    end else begin
      fig_line = real'(n - 17) / real'(line_edges[n - 9] - line_edges[8]);
    end
    sb.note($sformatf("line phase: %0d line records, %0.3f per cycle in steady state", n, fig_line));
    checkpoint("line phase");
  endtask

  // Acceptance to trigger of single records that meet no contention
  task automatic phase_latency();
    cmc_item item;
    bit [41:0] line;
    longint latency;
    for (int sample = 0; sample < 7; sample++) begin
      quiesce(30);
      case (sample)
        0: item = warm_access(3, 0, 0, 1);
        1: item = warm_access(2, 1, 0, 1);
        2: begin
          void'(warm_access(0, 0, 1, 1));
          item = warm_access(1, 1, 0, 1);
        end
        3: item = warm_access(0, 0, 0, 0);
        default: begin
          line = {34'h300 + 34'(sample), 6'(sample), 2'(sample)};
          void'(cache.put_access(KIND_LOAD, {line, 6'd0}, 3, 0, 0, 0, 0));
          feed();
          quiesce(30);
          item = cache.put_line(line, 0);
          item.line_data[17 * sample] = !item.line_data[17 * sample];
          item.note = "FAULT_EVICT_DATA";
          cache.intend(item.stamp, CLS_EVICT);
        end
      endcase
      if (!item.is_line)
        cache.corrupt_state(item);
      feed();
      quiesce(30);
      if (sb.pulses.size() == 0) begin
        fail($sformatf("latency sample %0d: no trigger", sample));
      end else begin
        latency = sb.pulses[sb.pulses.size() - 1].edge_no - item.accept_edge;
        sb.note($sformatf("latency sample %0d (%s): %0d cycles", sample, item.is_line ? "line record" :
                          $sformatf("lane %0d", item.lane), latency));
        if (real'(latency) > fig_latency)
          fig_latency = real'(latency);
      end
      if (item.is_line)
        cache.complete_all(0);
    end
    checkpoint("latency phase");
  endtask

  // Normal traffic on both lanes and both channels
  task automatic run_traffic();
    cache.stamp = 16'hFF00 + 16'(rng.below(128));
    power_on();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    generate_steps(3000);
    checkpoint("spread traffic");

    cache.bank_weight = '{8, 1, 1, 1};
    cache.sets_used = 2;
    cache.max_bank_misses = 6;
    generate_steps(3000);
    checkpoint("one busy bank, six misses outstanding");

    cache.bank_weight = '{1, 1, 1, 1};
    cache.sets_used = 1;
    cache.tags_used = 7;
    cache.pair_pct = 80;
    cache.trace_gap_pct = 5;
    cache.line_gap_pct = 5;
    cache.max_bank_misses = 4;
    generate_steps(2400);
    checkpoint("one set in each bank");

    cache.sets_used = 4;
    cache.tags_used = 6;
    cache.stall_pct = 8;
    cache.stall_max = 60;
    cache.pair_pct = 40;
    cache.lane1_pct = 30;
    generate_steps(2400);
    checkpoint("skewed channels", 1);
  endtask

  // Every mismatch class from the injector, at random among legal traffic
  task automatic run_classes();
    power_on();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    cache.sets_used = 8;
    cache.tags_used = 7;
    cache.max_bank_misses = 6;
    set_faults(1, 10);
    cache.fault_enable[FAULT_MALFORMED] = 0;
    cache.fault_enable[FAULT_STAMP] = 0;
    for (int chunk = 0; chunk < 50; chunk++) begin
      if (cache.fault_count[FAULT_FILL] >= 4)
        cache.fault_enable[FAULT_FILL] = 0;
      repeat (100)
        cache.step();
      feed();
      if (chunk % 10 == 9)
        checkpoint($sformatf("classes part %0d", chunk / 10), chunk == 49);
    end
    for (int f = 1; f < FAULT_COUNT; f++) begin
      fault_t fault;
      fault = fault_t'(f);
      if (fault == FAULT_MALFORMED || fault == FAULT_STAMP)
        continue;
      sb.note($sformatf("%s injected %0d times", fault.name(), cache.fault_count[f]));
      if (cache.fault_count[f] < 2)
        fail($sformatf("classes: %s injected only %0d times", fault.name(), cache.fault_count[f]));
    end
  endtask

  // Malformed records of every kind, and skipped stamps
  task automatic run_records();
    cmc_item item;
    bit [41:0] line;
    power_on();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    cache.sets_used = 8;
    for (int round = 0; round < 4; round++)
      for (int bad = 0; bad < BAD_COUNT; bad++) begin
        repeat (rng.range(2, 8))
          cache.step();
        item = cache.malformed_record(malformed_t'(bad), cache.addr_of(int'(rng.below(4)), int'(rng.below(8)),
                                                                       34'(rng.range(1, 6)), int'(rng.below(64))));
        cache.place_trace(item);
        cache.emit(item);
      end
    feed();
    checkpoint("every malformed condition");

    set_faults(0, 20);
    cache.fault_enable[FAULT_MALFORMED] = 1;
    cache.fault_enable[FAULT_STAMP] = 1;
    generate_steps(2500);
    checkpoint("malformed and skipped stamps at random", 0, 400);

    // Skipped stamp while both channels show a record
    cache.fault_pct = 0;
    cache.complete_all(0);
    feed();
    quiesce(20);
    line = {34'h400, 6'd30, 2'd1};
    cache.close_pair();
    must(cache.put_access(KIND_LOAD, {line, 6'd0}, 3, 0, 0, 0, 0), "miss before the skipped stamp");
    cache.intend(cache.stamp, CLS_STAMP);
    cache.stamp = cache.stamp + 16'd1;
    void'(warm_access(2, 0, 0));
    finish_line(cache, line);
    feed();
    checkpoint("skipped stamp, both channels", 0, 60);

    // Skipped stamp while the line channel stays empty
    cache.intend(cache.stamp, CLS_STAMP);
    cache.stamp = cache.stamp + 16'd1;
    repeat (3)
      void'(warm_access(3, 0, 0));
    feed();
    checkpoint("skipped stamp, line channel empty", 1, 400);
    skip_before_line();
  endtask

  // One ECC_INJ case: flip code word bits in the row written by a fill, then read the set
  task automatic ecc_case(int bank, int set, int bit_a, int bit_b, bit own_way, bit double_error, string what);
    bit [41:0] line;
    bit [31:0] value;
    cmc_item item;
    int gset, victim, way, reads;
    gset = set * 4 + bank;
    cache.warm_set(bank, set, 34'h501, 34'h502, 34'h503, 34'h504);
    feed();
    quiesce(20);
    victim = cache.victim_of(gset);
    way = own_way ? victim : (victim + 1) % 4;
    value = {1'b1, 13'b0, 2'(way), 1'b0, bit_b >= 0, 6'(bit_b >= 0 ? bit_b : 0), 1'b0, bit_a >= 0, 6'(bit_a >= 0 ? bit_a : 0)};
    reg_write(REG_ECC_INJ, value);
    expect_reg(REG_ECC_INJ, value, {what, ": ECC_INJ armed"});
    line = {34'h505, 6'(set), 2'(bank)};
    void'(cache.put_access(KIND_LOAD, {line, 6'd8}, 3, 0, 0, 0, 0));
    finish_line(cache, line);
    feed();
    quiesce(20);
    expect_reg(REG_ECC_INJ, value & 32'h7FFF_FFFF, {what, ": ECC_INJ after the fill"});
    if (double_error) begin
      item = cache.put_access(KIND_LOAD, {line, 6'd16}, 3, 0, 0, 0, 0);
      cache.intend(item.rec.stamp, CLS_ECC);
      reads = 1;
    end else begin
      for (int w = 0; w < 4; w++)
        void'(cache.put_access(KIND_LOAD, {line_in(cache, bank, set, w), 6'(8 * w)}, 3, 0, w % 2, w % 2 == 0, 0));
      void'(cache.put_access(KIND_STORE, {line_in(cache, bank, set, (victim + 2) % 4), 6'd32}, 2, 0, 0, 0, 0));
      void'(cache.put_access(KIND_DOWNGRADE, {line_in(cache, bank, set, (victim + 3) % 4), 6'd0}, 0, 0, 0, 0, 0));
      reads = 6;
    end
    cache.retired[gset] = 1;
    feed();
    checkpoint(what);
    sb.note($sformatf("%s: %0d reads of the set", what, reads));
  endtask

  // ECC correction and detection, then the in-flight table overflow
  task automatic run_ecc();
    bit [41:0] lines[IN_FLIGHT_DEPTH + 1];
    cmc_item item;
    power_on();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    ecc_case(0, 10, 5, -1, 1, 0, "single error in a tag bit of the filled way");
    ecc_case(1, 11, 37, -1, 0, 0, "single error in a check bit of another way");
    ecc_case(2, 12, 40, -1, 1, 0, "single error in the overall parity bit");
    ecc_case(3, 13, -1, 20, 1, 0, "single error from bit B alone");
    ecc_case(0, 17, 12, 12, 1, 0, "bits A and B the same, one flip");
    ecc_case(1, 18, 45, 63, 1, 0, "bit numbers above 40, no flip");
    ecc_case(3, 19, 50, 8, 0, 0, "bit A above 40 and bit B, one flip");
    ecc_case(0, 14, 34, 36, 1, 1, "double error in the filled way");
    ecc_case(1, 15, 35, 40, 0, 1, "double error in another way");
    ecc_case(2, 16, 0, 33, 0, 1, "double error in tag bits of another way");
    ecc_every_way();

    // One missed access more than the table holds
    cache.max_waiting = IN_FLIGHT_DEPTH + 1;
    cache.max_bank_misses = 16;
    cache.close_pair();
    for (int i = 0; i <= IN_FLIGHT_DEPTH; i++) begin
      lines[i] = {34'h600, 6'(40 + i / 4), 2'(i % 4)};
      item = cache.put_access(KIND_LOAD, {lines[i], 6'(8 * (i % 8))}, 3, 0, 0, 0, 0);
      if (item == null) begin
        fail("overflow case: a miss was refused by the emulated cache");
        return;
      end
    end
    cache.intend(item.rec.stamp, CLS_OVERFLOW);
    cache.complete_all(0);
    for (int i = 0; i <= IN_FLIGHT_DEPTH; i++)
      void'(cache.put_access(KIND_LOAD, {lines[i], 6'(8 * (i % 8))}, 3));
    cache.max_waiting = IN_FLIGHT_DEPTH;
    cache.max_bank_misses = 4;
    feed();
    checkpoint("in-flight table overflow", 1, 500);
    overflow_wait();
    every_set_walking_tags();
    single_error_sweep();
  endtask

  // Log full, pops during writes, stop and log enables
  task automatic run_log();
    bit [31:0] count, low, high;
    int target;
    bit done;
    power_on();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    for (int b = 0; b < 4; b++)
      warm_bank(cache, b, 0, 4);
    feed();
    checkpoint("warm-up");

    // Pops while mismatches are written
    cache.sets_used = 4;
    cache.tags_used = 4;
    set_faults(0, 5);
    cache.fault_enable[FAULT_WRITEBACK] = 1;
    cache.fault_enable[FAULT_STATE] = 1;
    cache.fault_enable[FAULT_WAY] = 1;
    generate_steps(1500);
    done = 0;
    fork
      begin
        wait_idle();
        done = 1;
      end
      while (!done) begin
        reg_read(REG_LOG_COUNT, count);
        if (int'(count) > model.log_count)
          fail($sformatf("LOG_COUNT %0d is ahead of the %0d entries written", count, model.log_count));
        if (count > 0) begin
          reg_read(REG_LOG_LO, low);
          reg_read(REG_LOG_HI, high);
          reg_write(REG_LOG_POP, 0);
          sb.log_seen({high, low});
        end
      end
    join
    checkpoint("pops during writes");

    // More than 256 mismatches with nothing popped
    cache.fault_pct = 0;
    target = 300;
    for (int i = 0; i < target; i++) begin
      repeat (3)
        cache.step();
      void'(faulty_hit(int'(rng.below(4))));
    end
    feed();
    quiesce(40);
    expect_reg(REG_STATUS, 32'h3, "log full");
    log_drop_burst();
    checkpoint("log full", 1);
    if (model.count[CNT_LOG_DROPPED] < target - LOG_DEPTH)
      fail("log full: the model dropped too few entries");

    // trig_stop is held until STATUS.stop is written with 1
    void'(faulty_hit(0));
    feed();
    quiesce(20);
    reg_write(REG_STATUS, 32'h6);
    if (!trig_stop)
      fail("trig_stop fell on a STATUS write without bit 0");
    reg_write(REG_STATUS, 32'h1);
    if (trig_stop)
      fail("trig_stop still high after STATUS.stop was written with 1");
    checkpoint("stop clear");

    reg_write(REG_CTRL, CTRL_CHECK | CTRL_LOG);
    void'(faulty_hit(1));
    void'(faulty_hit(2));
    feed();
    checkpoint("stop disabled");

    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    void'(faulty_hit(3));
    feed();
    checkpoint("stop enabled again");
    reg_write(REG_STATUS, 32'h1);

    // Log disabled: triggers and the MISMATCH counter only
    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP);
    repeat (5) begin
      repeat (4)
        cache.step();
      void'(faulty_hit(int'(rng.below(4))));
    end
    feed();
    checkpoint("log disabled");
    log_reads_in_burst();
    mismatches_of_one_cycle();
  endtask

  // Core reset: model and scoreboard follow the ports
  task automatic core_reset_pulse(real length_ns, bit with_ahb = 0);
    #(rng.below(1000) / 1000.0 * period_ns);
    stop_may_fall = 1;
    rst_n = 0;
    if (with_ahb) begin
      #(rng.below(500) / 1000.0);
      hresetn = 0;
    end
    #(length_ns);
    rst_n = 1;
    if (with_ahb) begin
      #(rng.below(500) / 1000.0);
      hresetn = 1;
    end
    sb.check_triggers(1, "records before the core reset");
    pulses_after_reset_from = edge_no + 1;
    core_reset_model();
    wait_ready("core reset");
    wait_registers();
    stop_may_fall = 0;
  endtask

  task automatic expect_reset_state(string what, bit all_counters);
    expect_reg(REG_CTRL, 0, what);
    expect_reg(REG_STATUS, 32'h4, what);
    expect_reg(REG_LOG_COUNT, 0, what);
    expect_reg(REG_STAMP, 0, what, 32'h0001_0000);
    if (trig_stop)
      fail($sformatf("%s: trig_stop high after the core reset", what));
    for (int i = 0; i < NUM_COUNTERS; i++)
      if (all_counters || i == CNT_ACCESS || i == CNT_MISMATCH)
        expect_reg(REG_CNT + 12'(8 * i), 0, $sformatf("%s counter %0d", what, i));
  endtask

  // Checking off, the enable sequence, and a core reset with a warm emulated cache
  task automatic run_enable();
    power_on();
    set_faults(0, 5);
    cache.fault_enable[FAULT_WRITEBACK] = 1;
    cache.fault_enable[FAULT_STATE] = 1;
    cache.fault_enable[FAULT_LOAD_DATA] = 1;
    cache.fault_enable[FAULT_MALFORMED] = 1;
    generate_steps(600);
    checkpoint("checking off after power-on", 1);

    // Enable with an empty emulated cache
    cache.stamp = 16'(rng.next());
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    expect_reg(REG_STAMP, 0, "enabled, no record yet", 32'h0001_0000);
    pulses_after_reset_from = -1;
    generate_steps(800);
    checkpoint("checking on");
    reg_write(REG_STATUS, 32'h1);

    // R8: rst_n alone in mid-traffic; the emulated cache stays warm and nothing may trigger
    cache.fault_pct = 0;
    generate_steps(600);
    repeat (150) @(posedge clk);
    core_reset_pulse(RESET_NS);
    expect_reset_state("after rst_n alone", 1);
    generate_steps(600);
    checkpoint("warm emulated cache, checking off", 1);

    // Enable again only once the emulated cache is empty
    cache.stamp = 16'(rng.next());
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    pulses_after_reset_from = -1;
    cache.fault_pct = 4;
    generate_steps(800);
    checkpoint("enabled after the core reset");
    reg_write(REG_STATUS, 32'h1);

    // check_en cleared in operation: records are taken and dropped
    reg_write(REG_CTRL, CTRL_STOP | CTRL_LOG);
    generate_steps(500);
    checkpoint("checking turned off", 1);
    enable_fill_first(30);
    enable_fill_first(1);
    enable_fill_first(0);
    first_record_latency();
    enable_at_fill();
  endtask

  // One reset of the sweep, placed offset_ns after the start of a register transfer
  localparam int RESET_CORE = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_BOTH = 2;

  task automatic reset_in_transfer(int kind, real offset_ns, int index);
    bit [31:0] rdata, value;
    int resp, waits;
    string what, name;
    bit [31:0] oldest;
    if (kind == RESET_CORE)
      name = "core";
    else if (kind == RESET_AHB)
      name = "AHB";
    else
      name = "core and AHB";
    what = $sformatf("%s reset %0.2f ns into a transfer", name, offset_ns);

    // Random start state, traffic still flowing when the reset comes
    cache.fault_pct = (kind == RESET_AHB) ? 0 : 4;
    generate_steps(rng.range(30, 90));
    repeat (rng.range(5, 40)) @(posedge clk);

    if (kind == RESET_AHB)
      reg_read(REG_LOG_LO, oldest);
    fork
      begin
        if (kind == RESET_AHB)
          ahb_transfer(REG_LOG_POP, 1, 0, 3'd2, 2'b10, rdata, resp, waits);
        else
          ahb_transfer(REG_CTRL, 1, CTRL_STOP | CTRL_LOG, 3'd2, 2'b10, rdata, resp, waits);
      end
      begin
        @(posedge hclk);
        #(offset_ns);
        if (kind == RESET_AHB) begin
          hresetn = 0;
          #(RESET_NS);
          hresetn = 1;
        end else begin
          core_reset_pulse(RESET_NS, kind == RESET_BOTH);
        end
      end
    join
    if (kind != RESET_CORE && resp != RESP_ABANDONED && offset_ns < 4.0)
      sb.note($sformatf("%s: transfer ended with response %0d before hresetn", what, resp));

    // An access in the first cycle after the reset ends
    if (kind != RESET_CORE) begin
      ahb_transfer_now(REG_ID, 0, 0, rdata, resp);
      if (resp == RESP_OKAY && rdata != ID_VALUE) begin
        if (first_cycle_misses == 0)
          $display("bench: %s: ID read in the first cycle after hresetn gives 0x%08h with OKAY", what, rdata);
        first_cycle_misses++;
      end
    end else begin
      ahb_transfer_now(REG_CTRL, 0, 0, rdata, resp);
      if (resp == RESP_OKAY && rdata != 0)
        fail($sformatf("%s: CTRL read right after rst_n gives 0x%08h", what, rdata));
    end

    if (kind == RESET_AHB) begin
      // Checking went on; the pop happened at most once
      quiesce(20);
      reg_read(REG_LOG_COUNT, value);
      reg_read(REG_LOG_LO, rdata);
      if (int'(value) == model.log_count - 1 && (rdata != oldest || value == 0)) begin
        model.pop_log();
        sb.log_skip();
      end else if (int'(value) != model.log_count || rdata != oldest) begin
        fail($sformatf("%s: LOG_COUNT %0d and oldest entry %08h, before the pop %0d and %08h", what, value, rdata,
                       model.log_count, oldest));
      end
      repeat (60) @(posedge clk);
      expect_reg(REG_LOG_COUNT, 32'(model.log_count), {what, ", later"});
      expect_reg(REG_CTRL, CTRL_CHECK | CTRL_STOP | CTRL_LOG, what);
    end else begin
      // The write must not be performed after the reset
      expect_reset_state(what, index % 4 == 0);
      repeat (40) @(posedge clk);
      expect_reg(REG_CTRL, 0, {what, ", later"});
      quiesce(10);
      cache.stamp = 16'(rng.next());
      enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
      pulses_after_reset_from = -1;
      for (int b = 0; b < 4; b++)
        warm_bank(cache, b, 0, 2);
      feed();
    end
  endtask

  // An access in the first hclk cycle after hresetn must be served or refused
  function automatic void first_cycle_check(string what, int resets);
    if (first_cycle_misses > 0)
      fail($sformatf("%s: %0d of %0d reads of ID in the first hclk cycle after hresetn got OKAY without the data",
                     what, first_cycle_misses, resets));
    first_cycle_misses = 0;
  endfunction

  // Address phase driven at once, so that the first clock edge samples it
  task automatic ahb_transfer_now(bit [11:0] addr, bit write, bit [31:0] wdata, output bit [31:0] rdata,
                                  output int resp);
    int waits;
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b10;
    resp = RESP_ABANDONED;
    rdata = 0;
    waits = 0;
    do
      @(posedge hclk);
    while (!ahb_hready);
    ahb_data(wdata);
    forever begin
      @(posedge hclk);
      if (ahb_hresp) begin
        @(posedge hclk);
        resp = RESP_ERROR;
        return;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        resp = RESP_OKAY;
        return;
      end
      waits++;
      if (waits > 1000) begin
        fail($sformatf("AHB 0x%03h: no response in 1000 cycles", addr));
        finish_bench();
      end
    end
  endtask

  // Each reset alone and both, at the minimum length, swept over a register transfer
  task automatic run_resets();
    real start_ns, length_ns;
    bit [31:0] value;
    int steps;
    power_on();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    for (int b = 0; b < 4; b++)
      warm_bank(cache, b, 0, 2);
    cache.sets_used = 2;
    cache.tags_used = 5;
    set_faults(0, 4);
    cache.fault_enable[FAULT_WRITEBACK] = 1;
    cache.fault_enable[FAULT_STATE] = 1;
    cache.fault_enable[FAULT_LOAD_DATA] = 1;
    generate_steps(200);
    checkpoint("before the resets");

    start_ns = $realtime;
    reg_read(REG_CTRL, value);
    length_ns = $realtime - start_ns;
    steps = int'(length_ns / period_ns) + 2;
    sb.note($sformatf("a register read takes %0.1f ns, %0d core cycles", length_ns, steps));

    // hresetn alone pops the log at most once; entries are made first
    cache.fault_pct = 0;
    repeat (steps + 8) begin
      repeat (3)
        cache.step();
      void'(faulty_hit(int'(rng.below(4)), 2));
    end
    feed();
    quiesce(20);
    expect_reg(REG_LOG_COUNT, 32'(model.log_count), "entries for the hresetn sweep");
    for (int step = 0; step < steps; step++)
      reset_in_transfer(RESET_AHB, step * period_ns + rng.below(1000) / 1000.0 * period_ns, step);
    checkpoint("hresetn sweep");
    first_cycle_check("hresetn alone", steps);

    for (int step = 0; step < steps; step++) begin
      reset_in_transfer(RESET_CORE, step * period_ns + rng.below(1000) / 1000.0 * period_ns, step);
      if (step % 8 == 7)
        checkpoint($sformatf("rst_n sweep to step %0d", step));
    end
    checkpoint("rst_n sweep");

    for (int step = 0; step < steps; step++) begin
      reset_in_transfer(RESET_BOTH, step * period_ns + rng.below(1000) / 1000.0 * period_ns, step);
      if (step % 8 == 7)
        checkpoint($sformatf("sweep of both resets to step %0d", step));
    end
    first_cycle_check("both resets", steps);
    cache.fault_pct = 0;
    generate_steps(300);
    checkpoint("after the resets", 1);
    scan_mode_resets();
  endtask

  // AHB-Lite slave behaviour
  task automatic run_ahb();
    bit [31:0] value, previous, high;
    int resp, waits;
    bit [11:0] unmapped[10] = '{12'h024, 12'h028, 12'h040, 12'h0FC, 12'h140, 12'h144, 12'h1F8, 12'h200, 12'h800, 12'hFFC};
    bit [11:0] read_only[8] = '{REG_ID, REG_LOG_COUNT, REG_LOG_LO, REG_LOG_HI, REG_STAMP, REG_CNT, REG_CNT + 12'h004,
                                REG_CNT + 12'h03C};
    bit [11:0] in_reset[8] = '{REG_ID, REG_CTRL, REG_STATUS, REG_ECC_INJ, REG_LOG_COUNT, REG_LOG_LO, REG_STAMP, REG_CNT};
    bit done;
    power_on();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    for (int b = 0; b < 4; b++)
      warm_bank(cache, b, 0, 4);
    feed();
    checkpoint("warm-up");
    expect_reg(REG_ID, ID_VALUE, "ID");

    // Register fields
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h7, "CTRL written with all ones");
    reg_write(REG_ECC_INJ, 32'h0003_6168);
    expect_reg(REG_ECC_INJ, 32'h0003_6168, "ECC_INJ fields");
    reg_write(REG_ECC_INJ, 32'h0);
    expect_reg(REG_ECC_INJ, 32'h0, "ECC_INJ cleared");
    reg_write(REG_STATUS, 32'h6);
    for (int i = 0; i < 3; i++)
      void'(faulty_hit(i));
    feed();
    quiesce(20);
    foreach (unmapped[i]) begin
      ahb_transfer(unmapped[i], i % 2, 32'hFFFF_FFFF, 3'd2, 2'b10, value, resp, waits);
      if (resp != RESP_ERROR)
        fail($sformatf("access to unmapped 0x%03h: response %0d, expected ERROR", unmapped[i], resp));
    end

    // Writes to read-only registers are ignored
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");

    // Wrong sizes get ERROR and do nothing
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(REG_CTRL, 1, 32'h0, 3'(size), 2'b10, value, resp, waits);
      if (resp != RESP_ERROR)
        fail($sformatf("CTRL write of size %0d: response %0d, expected ERROR", size, resp));
      ahb_transfer(REG_LOG_POP, 1, 32'h0, 3'(size), 2'b10, value, resp, waits);
      if (resp != RESP_ERROR)
        fail($sformatf("LOG_POP write of size %0d: response %0d, expected ERROR", size, resp));
      ahb_transfer(REG_ID, 0, 32'h0, 3'(size), 2'b10, value, resp, waits);
      if (resp != RESP_ERROR)
        fail($sformatf("ID read of size %0d: response %0d, expected ERROR", size, resp));
    end
    expect_reg(REG_CTRL, 32'h7, "CTRL after writes with a wrong size");

    // IDLE and BUSY get a zero-wait OKAY
    for (int trans = 0; trans < 2; trans++) begin
      ahb_transfer(REG_CTRL, 1, 32'h0, 3'd2, 2'(trans), value, resp, waits);
      if (resp != RESP_OKAY || waits != 0)
        fail($sformatf("%s transfer: response %0d after %0d wait cycles", trans ? "BUSY" : "IDLE", resp, waits));
    end
    expect_reg(REG_CTRL, 32'h7, "CTRL after IDLE and BUSY");

    // SEQ is served like NONSEQ
    ahb_transfer(REG_ID, 0, 0, 3'd2, 2'b11, value, resp, waits);
    if (resp != RESP_OKAY || value != ID_VALUE)
      fail($sformatf("SEQ read of ID: response %0d value 0x%08h", resp, value));

    // A transfer with hsel low is not for this slave
    @(posedge hclk);
    ahb_address(0, REG_CTRL, 1, 3'd2, 2'b10);
    @(posedge hclk);
    ahb_data(32'h0);
    repeat (3) @(posedge hclk);
    expect_reg(REG_CTRL, 32'h7, "CTRL after a write with hsel low");

    // Another slave stretches its data phase while ours is addressed
    @(posedge hclk);
    #(DRIVE_NS);
    other_slave_wait = 1;
    ahb_address(1, REG_CTRL, 1, 3'd2, 2'b10);
    repeat (2) @(posedge hclk);
    #(DRIVE_NS);
    other_slave_wait = 0;
    @(posedge hclk);
    ahb_data(CTRL_CHECK | CTRL_LOG);
    do
      @(posedge hclk);
    while (!ahb_hreadyout);
    note_write(REG_CTRL, CTRL_CHECK | CTRL_LOG);
    expect_reg(REG_CTRL, CTRL_CHECK | CTRL_LOG, "CTRL written while hready was low for two cycles");
    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP | CTRL_LOG);

    // Two reads back to back
    @(posedge hclk);
    ahb_address(1, REG_ID, 0, 3'd2, 2'b10);
    do
      @(posedge hclk);
    while (!ahb_hready);
    ahb_address(1, REG_CTRL, 0, 3'd2, 2'b10);
    do
      @(posedge hclk);
    while (!ahb_hreadyout);
    if (ahb_hrdata != ID_VALUE || ahb_hresp)
      fail($sformatf("first of two pipelined reads: 0x%08h", ahb_hrdata));
    ahb_idle();
    do
      @(posedge hclk);
    while (!ahb_hreadyout);
    if (ahb_hrdata != 32'h7 || ahb_hresp)
      fail($sformatf("second of two pipelined reads: 0x%08h", ahb_hrdata));
    checkpoint("register access");
    ahb_reset_in_read();
    checkpoint("hresetn in the data phase of a read of ID");

    // Counter reads against updates
    cache.fault_pct = 0;
    generate_steps(1500);
    done = 0;
    previous = 0;
    fork
      begin
        wait_idle();
        done = 1;
      end
      while (!done) begin
        reg_read(REG_CNT, value);
        reg_read(REG_CNT + 12'h004, high);
        if (value < previous || value > model.count[CNT_ACCESS][31:0] || high != 0)
          fail($sformatf("ACCESS counter read 0x%08h_%08h after 0x%08h, final %0d", high, value, previous,
                         model.count[CNT_ACCESS]));
        previous = value;
        reg_read(REG_CNT + 12'h008, value);
        if (value > model.count[CNT_HIT][31:0])
          fail($sformatf("HIT counter read %0d beyond its final %0d", value, model.count[CNT_HIT]));
      end
    join
    checkpoint("counter reads during traffic", 1);

    // Every register gets ERROR while the core domain is in reset
    @(posedge clk);
    #(period_ns * 0.3);
    stop_may_fall = 1;
    rst_n = 0;
    #(30.0);
    foreach (in_reset[i]) begin
      ahb_transfer(in_reset[i], i % 2, CTRL_CHECK, 3'd2, 2'b10, value, resp, waits);
      if (resp != RESP_ERROR)
        fail($sformatf("access to 0x%03h during the core reset: response %0d, expected ERROR", in_reset[i], resp));
    end
    rst_n = 1;
    sb.check_triggers(1, "before the long core reset");
    core_reset_model();
    wait_ready("long core reset");
    wait_registers();
    stop_may_fall = 0;
    expect_reset_state("after a long core reset", 1);
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    generate_steps(300);
    checkpoint("after the long core reset", 1);
  endtask

  // Directed cases for the design review findings and the ordering hazards
  task automatic run_review();
    cmc_item first, last;
    longint span;
    int start;
    power_on();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    for (int b = 0; b < 4; b++)
      warm_bank(cache, b, 0, 8);
    feed();
    checkpoint("warm-up");

    case_r1(cache, 0, 20);
    case_r1(cache, 3, 21);
    feed();
    checkpoint("R1 store beat against eviction and fill");

    start = cache.out.size();
    case_r5(cache, 1, 0, 8, 40);
    first = cache.out[start];
    last = cache.out[cache.out.size() - 1];
    cache.corrupt_state(first);
    cache.corrupt_state(last);
    feed();
    bracket_span("R5", span);
    sb.note($sformatf("R5: 160 records of one bank in %0d cycles", span));
    if (span > 160)
      fail($sformatf("R5: load X, store X, load Y, store Y ran at %0.3f per cycle", 160.0 / span));
    checkpoint("R5 load and store to one beat");

    case_r12(cache, 2, 22);
    feed();
    checkpoint("R12 five misses before the first fill");

    case_early_evict(cache, 0, 30);
    case_early_evict(cache, 3, 40);
    feed();
    checkpoint("eviction before the older hit");
    case_late_evict(cache, 1, 31);
    case_late_evict(cache, 2, 41);
    feed();
    checkpoint("eviction after the newer access");

    case_pair_then_fill(cache, 2, 32, 0);
    feed();
    checkpoint("lane 1 hit then fill in the same set");
    case_pair_then_bad_fill(cache, 3, 33, 1);
    feed();
    checkpoint("lane 1 hit then fill into its way");

    case_miss_data(cache, 0, 34);
    case_miss_data(cache, 3, 44);
    feed();
    checkpoint("store and load misses");
    case_same_bank(cache, 1, 35, 2);
    case_same_bank(cache, 0, 45, 3);
    feed();
    checkpoint("same bank and same set");
    case_store_buffer(cache, 2, 36);
    feed();
    checkpoint("write buffer");

    // Counterexamples of the protocol models
    case_stamp_wait(cache, 3, 50, 150);
    feed();
    checkpoint("load records held for memory while fills arrive", 0, 300);
    case_fill_after_miss(cache, 0, 51);
    case_park_during_fill(cache, 1, 52, 2);
    feed();
    checkpoint("fill right after its miss, park during a fill");
    case_fill_over_buffer(cache, 2, 53);
    case_store_other_way(cache, 3, 54);
    case_load_after_store(cache, 0, 55);
    feed();
    checkpoint("buffered beats against fills and ways");

    start = cache.out.size();
    case_store_rate(cache, 1, 1, 40);
    first = cache.out[start];
    last = cache.out[cache.out.size() - 1];
    cache.corrupt_state(first);
    cache.corrupt_state(last);
    feed();
    bracket_span("store rate", span);
    sb.note($sformatf("40 stores to one beat of two lines in %0d cycles", span));
    if (span > 79)
      fail($sformatf("stores to one beat of different lines ran at one per %0.2f cycles", span / 39.0));
    checkpoint("stores to one beat of two lines", 1);
    review_directed();
    reap_linked_entries();
    for (int b = 0; b < 4; b++)
      paired_store_rate(b);
    held_store_beats();
    for (int b = 0; b < 4; b++)
      fills_against_parked_rows(b, 46);

    // LOAD misses behind STORE misses of their line
    load_behind_store(1, 60, 0, "load miss behind a store miss, its record after the fill");
    load_behind_store(3, 60, 1, "load miss behind a store miss reported clean");
    case_load_store_load(cache, 2, 60, 0);
    feed();
    checkpoint("load miss, secondary store and secondary load in consecutive slots");
    case_load_store_load(cache, 1, 62, 1);
    feed();
    checkpoint("load miss, then a secondary store and a secondary load in one transfer", 1);
  endtask

  `include "tb/cmc_tb_directed.svh"
  `include "tb/cmc_tb_coverage.svh"

  task automatic finish_bench();
    if (hready_faults > 1)
      fail($sformatf("ahb_hreadyout was 0 with hresetn low %0d times in all", hready_faults));
    $display("bench: %0d records taken (%0d trace, %0d line), %0d mismatches and %0d log entries checked",
             accepted, accepted_trace, accepted_line, sb.mismatches_checked, sb.entries_checked);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", sb.errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    sb = new();
    void'($value$plusargs("max_errors=%d", sb.max_errors));
    rng = new(seed, 32'h7E57);
    model = new();
    cache = new(seed);
    $display("bench: test %s seed %0d core clock %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        finish_bench();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "traffic": run_traffic();
      "classes": run_classes();
      "records": run_records();
      "ecc": run_ecc();
      "log": run_log();
      "enable": run_enable();
      "resets": run_resets();
      "ahb": run_ahb();
      "review": run_review();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
