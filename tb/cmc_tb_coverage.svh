// Directed cases for corners that the random traffic does not reach, included in cmc_tb

  // A valid line of the emulated cache in the given set
  function automatic bit [41:0] valid_line_in(int bank, int set);
    int gset;
    gset = set * 4 + bank;
    for (int way = 0; way < 4; way++)
      if (cache.valid_way(gset, way))
        return line_in(cache, bank, set, way);
    fail($sformatf("case setup: bank %0d set %0d holds no valid line", bank, set));
    return '0;
  endfunction

  // A load that hits in the emulated cache, reported as a miss that names the hit way as victim
  function automatic cmc_item hit_as_miss(bit [41:0] line, int offset, int lane, bit pair);
    cmc_item item;
    item = cache.put_access(KIND_LOAD, {line, 6'(offset)}, 3, 0, lane, pair, 0);
    must(item, "load hit reported as a miss");
    if (item == null)
      return null;
    item.rec.hit = 0;
    item.rec.victim = item.rec.hit_way;
    item.rec.hit_way = 0;
    item.note = "FAULT_HIT_AS_MISS";
    cache.intend(item.rec.stamp, CLS_HIT);
    return item;
  endfunction

  // Killed entries at every index of the table
  // Lane 0 allocates the lowest free entry of the low half and lane 1 of the high half.
  // A round of a quarter table's pairs takes the lower quarter of each half, and all its
  // pairs issue before the first HIT result returns. Held misses sent as pairs then take
  // those quarters, so that the second round lands on the upper quarter of each half.
  localparam int TABLE_QUARTER = IN_FLIGHT_DEPTH / 4;
  localparam int TABLE_HALF = IN_FLIGHT_DEPTH / 2;

  task automatic hits_as_misses_in_pairs();
    for (int k = 0; k < TABLE_QUARTER; k++) begin
      void'(hit_as_miss(valid_line_in(k % 4, k % 8), 8 * (k % 8), 0, 1));
      void'(hit_as_miss(valid_line_in((k + 1) % 4, (k + 3) % 8), 8 * (k % 8), 1, 0));
    end
  endtask

  task automatic killed_in_every_entry();
    bit [41:0] held[TABLE_HALF];
    int saved;
    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP);
    cache.complete_all(0);
    feed();
    quiesce(20);
    cache.close_pair();
    hits_as_misses_in_pairs();
    feed();
    checkpoint($sformatf("hits reported as misses in entries 0 to %0d and %0d to %0d",
                         TABLE_QUARTER - 1, TABLE_HALF, TABLE_HALF + TABLE_QUARTER - 1));

    saved = cache.max_bank_misses;
    cache.max_bank_misses = 8;
    cache.close_pair();
    for (int k = 0; k < TABLE_HALF; k++) begin
      held[k] = {34'h7B0, 6'(48 + k / 4), 2'(k % 4)};
      must(cache.put_access(KIND_LOAD, {held[k], 6'd0}, 3, 0, k % 2, k % 2 == 0, 0), "miss held in the table");
    end
    cache.close_pair();
    hits_as_misses_in_pairs();
    foreach (held[k])
      finish_line(cache, held[k]);
    cache.max_bank_misses = saved;
    feed();
    checkpoint($sformatf("hits reported as misses in entries %0d to %0d and %0d to %0d",
                         TABLE_QUARTER, TABLE_HALF - 1, TABLE_HALF + TABLE_QUARTER, IN_FLIGHT_DEPTH - 1));
    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP | CTRL_LOG);
  endtask

  // In-flight lists whose entries come back with class HIT
  // Lane 0 allocates in the low half of the table and lane 1 in the high half, and the
  // reaper takes the lowest killed entry first. So line X gets its head A from lane 1 and
  // B and C from lane 0, and two pairs of other killed entries before A keep the reaper
  // busy until B and C are killed too. B then leaves the middle of the list and C its tail
  // while A, the head, is still linked. Every access hits in the shadow, so the table must
  // end empty, which a full table of misses at the end shows.
  task automatic reap_linked_entries();
    bit [41:0] x;
    bit [41:0] lines[IN_FLIGHT_DEPTH];
    cmc_item item;
    int saved_waiting, saved_bank_misses;

    // Ten mismatches at two a cycle would overrun the log's write queues, so the log is off
    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP);
    cache.complete_all(0);
    feed();
    quiesce(20);
    cache.close_pair();
    x = valid_line_in(1, 2);
    void'(hit_as_miss(valid_line_in(0, 3), 0, 0, 1));
    void'(hit_as_miss(valid_line_in(2, 3), 0, 1, 0));
    void'(hit_as_miss(valid_line_in(3, 3), 0, 0, 1));
    void'(hit_as_miss(valid_line_in(0, 4), 0, 1, 0));
    void'(hit_as_miss(valid_line_in(0, 5), 0, 0, 1));
    void'(hit_as_miss(x, 0, 1, 0));
    void'(hit_as_miss(x, 8, 0, 1));
    void'(hit_as_miss(valid_line_in(2, 4), 0, 1, 0));
    void'(hit_as_miss(x, 16, 0, 1));
    void'(hit_as_miss(valid_line_in(3, 4), 0, 1, 0));
    feed();
    checkpoint("killed entries reaped from the middle and the tail of a list");

    // A list of three on lane 0 alone, whose head is reaped first
    x = valid_line_in(2, 5);
    for (int k = 0; k < 3; k++)
      void'(hit_as_miss(x, 8 * k, 0, 0));
    feed();
    checkpoint("killed head reaped ahead of its list");
    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    killed_in_every_entry();

    // Exactly IN_FLIGHT_DEPTH misses outstanding, so a leaked entry gives OVERFLOW
    saved_waiting = cache.max_waiting;
    saved_bank_misses = cache.max_bank_misses;
    cache.max_waiting = IN_FLIGHT_DEPTH;
    cache.max_bank_misses = 16;
    for (int i = 0; i < IN_FLIGHT_DEPTH; i++) begin
      lines[i] = {34'h7A0, 6'(56 + i / 4), 2'(i % 4)};
      item = cache.put_access(KIND_LOAD, {lines[i], 6'(8 * (i % 8))}, 3, 0, 0, 0, 0);
      must(item, "miss to fill the table");
    end
    cache.complete_all(0);
    for (int i = 0; i < IN_FLIGHT_DEPTH; i++)
      void'(cache.put_access(KIND_LOAD, {lines[i], 6'(8 * (i % 8))}, 3));
    cache.close_pair();
    cache.max_waiting = saved_waiting;
    cache.max_bank_misses = saved_bank_misses;
    feed();
    checkpoint("a full table after the reaping", 1);
  endtask

  // Skipped stamps whose next event is a line record: a fill, then an eviction
  task automatic skip_before_line();
    bit [41:0] line;
    quiesce(20);
    cache.close_pair();
    line = {34'h410, 6'd31, 2'd2};
    must(cache.put_access(KIND_LOAD, {line, 6'd16}, 3, 0, 0, 0, 0), "miss before the skipped stamp");
    cache.intend(cache.stamp, CLS_STAMP);
    cache.stamp = cache.stamp + 16'd1;
    finish_line(cache, line);
    void'(warm_access(0, 0, 0));
    feed();
    checkpoint("skipped stamp, a fill next", 0, 60);

    cache.warm_set(3, 30, 34'h411, 34'h412, 34'h413, 34'h414);
    feed();
    quiesce(20);
    cache.close_pair();
    line = {34'h415, 6'd30, 2'd3};
    must(cache.put_access(KIND_STORE, {line, 6'd40}, 3, 0, 0, 0, 0), "miss that evicts");
    cache.intend(cache.stamp, CLS_STAMP);
    cache.stamp = cache.stamp + 16'd1;
    finish_line(cache, line);
    void'(warm_access(1, 1, 0));
    must(cache.put_access(KIND_LOAD, {line, 6'd40}, 3, 0, 0, 0, 0), "load of the filled line");
    feed();
    checkpoint("skipped stamp, an eviction next", 0, 60);
  endtask

  // Resets with scan_mode high and scan_en low: the pins bypass the synchronizers
  // Through the synchronizers ready rises at the fourth core_clk edge after rst_n at the
  // earliest. With the bypass only the distribution flop is left in front of the internal
  // reset, so ready must rise sooner.
  task automatic reset_edges(bit bypass, output int edges);
    longint release_edge;
    @(posedge clk);
    #(period_ns * 0.3);
    stop_may_fall = 1;
    rst_n = 0;
    hresetn = 0;
    #(RESET_NS);
    rst_n = 1;
    hresetn = 1;
    release_edge = edge_no;
    sb.check_triggers(1, "records before the reset");
    pulses_after_reset_from = edge_no + 1;
    core_reset_model();
    wait_ready(bypass ? "reset in scan_mode" : "reset before scan_mode");
    edges = int'(edge_no - release_edge);
    wait_registers();
    stop_may_fall = 0;
  endtask

  task automatic scan_mode_resets();
    int edges;
    bit [31:0] value;
    int resp;

    reset_edges(0, edges);
    sb.note($sformatf("ready %0d core_clk edges after rst_n rose, synchronized", edges));
    if (edges < 4)
      fail($sformatf("ready rose %0d edges after rst_n, before the synchronizer and distribution flop could release", edges));
    expect_reset_state("reset before scan_mode", 1);

    @(posedge clk);
    #(period_ns * 0.3);
    scan_mode = 1;
    repeat (4) @(posedge clk);
    reset_edges(1, edges);
    sb.note($sformatf("ready %0d core_clk edges after rst_n rose, bypassed", edges));
    if (edges >= 4)
      fail($sformatf("scan_mode: ready rose %0d edges after rst_n, as late as through the synchronizers", edges));

    // A register read right after both resets
    ahb_transfer_now(REG_ID, 0, 0, value, resp);
    if (resp != RESP_OKAY || value != ID_VALUE)
      fail($sformatf("scan_mode: ID read after the resets: response %0d value 0x%08h", resp, value));
    expect_reset_state("reset in scan_mode", 1);

    cache.stamp = 16'(rng.next());
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    pulses_after_reset_from = -1;
    for (int b = 0; b < 4; b++)
      warm_bank(cache, b, 0, 2);
    cache.fault_pct = 4;
    generate_steps(300);
    checkpoint("traffic in scan_mode", 1);

    @(posedge clk);
    #(period_ns * 0.3);
    scan_mode = 0;
    cache.fault_pct = 0;
    generate_steps(100);
    checkpoint("scan_mode low again");
  endtask

  // A line of the given way if it is valid, else any valid line of the set
  function automatic bit [41:0] hit_line(int bank, int set, int way);
    if (cache.valid_way(set * 4 + bank, way))
      return line_in(cache, bank, set, way);
    return valid_line_in(bank, set);
  endfunction

  // A load hit whose reported writeback is wrong
  function automatic cmc_item wrong_writeback(int bank, int set, int way, int lane, bit pair, int gap);
    cmc_item item;
    item = cache.put_access(KIND_LOAD, {hit_line(bank, set, way), 6'(8 * ((set + way) % 8))}, 3, 0, lane, pair, gap);
    must(item, "load hit with a wrong writeback");
    if (item == null)
      return null;
    item.rec.writeback = !item.rec.writeback;
    item.note = "FAULT_WRITEBACK";
    cache.intend(item.rec.stamp, CLS_WRITEBACK);
    return item;
  endfunction

  // Every set of every bank
  // Each way gets a tag with one bit set, so every tag bit goes through the code of every
  // bank. The loads come only once all sets are written, so a set whose line state or tag
  // row was disturbed by work on another set reads wrong.
  task automatic every_set_walking_tags();
    bit [33:0] tags[4];
    int gset;
    cache.complete_all(0);
    for (int set = 0; set < 64; set++)
      for (int bank = 0; bank < 4; bank++) begin
        gset = set * 4 + bank;
        if (cache.retired[gset])
          continue;
        for (int way = 0; way < 4; way++)
          tags[way] = 34'd1 << ((4 * set + way + bank) % 34);
        cache.warm_set(bank, set, tags[0], tags[1], tags[2], tags[3]);
        if (gset % 16 == 15)
          feed();
      end
    feed();
    checkpoint("walking tag bits written in every set", 1);

    cache.close_pair();
    for (int set = 0; set < 64; set++)
      for (int way = 0; way < 4; way++)
        for (int bank = 0; bank < 4; bank++) begin
          gset = set * 4 + bank;
          if (cache.retired[gset] || !cache.valid_way(gset, way))
            continue;
          void'(cache.put_access(KIND_LOAD, {line_in(cache, bank, set, way), 6'(8 * ((set + way) % 8))}, 3, 0,
                                 bank % 2, bank % 2 == 0, 0));
        end
    cache.close_pair();
    feed();
    checkpoint("every line of every set read back", 1);
  endtask

  // A single error at every code word bit of every way of every bank
  // The way under test is emptied and filled again for each bit, so the flip that the
  // previous fill left is replaced by the next one, and the load after the fill reads it.
  task automatic single_error_sweep();
    bit [41:0] old_line, new_line;
    int set;
    set = 61;
    for (int bank = 0; bank < 4; bank++) begin
      cache.warm_set(bank, set, 34'h5F1, 34'h5F2, 34'h5F3, 34'h5F4);
      feed();
      quiesce(20);
      for (int way = 0; way < 4; way++)
        for (int position = 0; position <= 40; position++) begin
          reg_write(REG_ECC_INJ, {1'b1, 13'b0, 2'(way), 9'b0, 1'b1, 6'(position)});
          cache.close_pair();
          old_line = line_in(cache, bank, set, way);
          new_line = {34'h2_0000_0000 | 34'(1024 * way + position + 1), 6'(set), 2'(bank)};
          must(cache.put_access(KIND_INVALIDATE, {old_line, 6'd0}, 0, 0, 0, 0, 0), "empty the way under test");
          must(cache.put_access(KIND_LOAD, {new_line, 6'd24}, 3, 0, 0, 0, 0), "miss into the emptied way");
          finish_line(cache, new_line);
          must(cache.put_access(KIND_LOAD, {new_line, 6'(8 * (position % 8))}, 3, 0, 0, 0, 0), "load of the flipped way");
          feed();
          wait_idle();
          repeat (16) @(posedge clk);
        end
      checkpoint($sformatf("single errors at every bit of bank %0d", bank), 1);
    end
  endtask

  // Checking turned on while a fill is outstanding
  // The emulated cache missed while checking was off, so its fill is the first record
  // after check_en rises. The checker holds a fill for the first trace record, and the
  // load behind it comes only 400 cycles later, so the fill waits alone for 256 cycles,
  // raises STAMP with its own stamp taken, and then FILL, since the shadow, emptied by
  // the reset, has no PENDING way for it.
  task automatic enable_at_fill();
    bit [41:0] line;
    cmc_item item;
    longint wait_cycles;
    core_reset_pulse(RESET_NS);
    expect_reset_state("reset before the outstanding fill", 0);
    cache.reset();
    line = {34'h3A1, 6'd9, 2'd2};
    cache.close_pair();
    must(cache.put_access(KIND_LOAD, {line, 6'd8}, 3, 0, 0, 0, 0), "miss while checking is off");
    feed();
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG, 0);
    pulses_after_reset_from = -1;
    item = cache.put_line(line, 0);
    must(item, "fill, the first record after check_en");
    if (item != null) begin
      cache.intend(item.stamp, CLS_STAMP);
      cache.intend(item.stamp, CLS_FILL);
    end
    must(cache.put_access(KIND_LOAD, {line, 6'd8}, 3, 0, 0, 0, 400), "load of the filled line");
    feed();
    quiesce(60);
    if (item != null && sb.pulses.size() == 1) begin
      wait_cycles = sb.pulses[0].edge_no - item.accept_edge;
      sb.note($sformatf("fill alone after check_en: STAMP and FILL %0d cycles after the fill was taken", wait_cycles));
      if (wait_cycles < 256 + 7 || wait_cycles > 256 + 24)
        fail($sformatf("fill alone after check_en: STAMP raised %0d cycles after the fill was taken, expected 263 to 280",
                       wait_cycles));
    end
    checkpoint("fill alone for 256 cycles as the first record after check_en", 0, 60);
    expect_reg(REG_STAMP, 32'h1_0000 | 32'(cache.stamp), "stamp after the fill", 32'h0001_FFFF);
    cache.fault_pct = 0;
    generate_steps(300);
    checkpoint("traffic after the first fill", 1);
  endtask

  // Two accesses a cycle to different banks, the second a load and then a store of one beat
  // of another line. The store finds its buffer drained, so it must issue at once although
  // the slot before it read the same macro.
  task automatic paired_store_rate(int second_bank);
    cmc_item first, last, item;
    longint span;
    int pairs, first_bank, beat;
    bit [41:0] other;
    pairs = 64;
    first_bank = (second_bank + 1) % 4;
    other = hit_line(second_bank, 7, 3);
    quiesce(20);
    cache.close_pair();
    for (int k = 0; k < pairs; k++) begin
      beat = (k / 2) % 4;
      item = cache.put_access(KIND_LOAD, {hit_line(first_bank, k % 8, (k / 8) % 4), 6'd0}, 3, 0, 0, 1, 0);
      must(item, "load of the first bank");
      if (k == 0)
        first = item;
      if (k % 2 == 0)
        item = cache.put_access(KIND_LOAD, {other, 6'(16 * beat)}, 3, 0, 1, 0, 0);
      else
        item = cache.put_access(KIND_STORE, {hit_line(second_bank, (k / 8) % 7, (k / 2) % 3), 6'(16 * beat + 8)}, 3, 0,
                                1, 0, 0);
      must(item, "access of the second bank");
      last = item;
    end
    cache.close_pair();
    if (first == null || last == null)
      return;
    cache.corrupt_state(first);
    cache.corrupt_state(last);
    feed();
    bracket_span($sformatf("stores on lane 1 to bank %0d", second_bank), span);
    sb.note($sformatf("%0d pairs with loads and stores of bank %0d on lane 1 in %0d cycles", pairs, second_bank, span));
    if (span > pairs)
      fail($sformatf("pairs with a store to bank %0d ran at %0.3f records per cycle, the specification states two",
                     second_bank, 2.0 * pairs / span));
    checkpoint($sformatf("stores on lane 1 to bank %0d", second_bank));
  endtask

  // A stored beat held in the write buffer while two loads of another line use its macro,
  // then read back, in every beat of every bank
  task automatic held_store_beats();
    bit [41:0] x, y;
    quiesce(20);
    cache.close_pair();
    for (int bank = 0; bank < 4; bank++)
      for (int beat = 0; beat < 4; beat++) begin
        x = hit_line(bank, beat, 1);
        y = hit_line(bank, beat + 4, 2);
        must(cache.put_access(KIND_STORE, {x, 6'(16 * beat + 4)}, 2, 0, 0, 0, 0), "store X");
        must(cache.put_access(KIND_LOAD, {y, 6'(16 * beat)}, 3, 0, 0, 0, 0), "load Y, same beat");
        must(cache.put_access(KIND_LOAD, {y, 6'(16 * beat + 8)}, 3, 0, 0, 0, 0), "load Y, same beat");
        must(cache.put_access(KIND_LOAD, {x, 6'(16 * beat)}, 3, 0, 0, 0, 0), "load X, the stored word");
      end
    feed();
    checkpoint("stored beats held against loads of their macro");
    for (int bank = 0; bank < 4; bank++)
      for (int beat = 0; beat < 4; beat++)
        must(cache.put_access(KIND_LOAD, {hit_line(bank, beat, 1), 6'(16 * beat)}, 3, 0, 0, 0, 4), "load X later");
    feed();
    checkpoint("stored beats in the macros");
  endtask

  // Five misses in five full sets of one bank, filled newest first
  // Four park their rows and the fifth reads its row first. Each fill must change the
  // parked rows of its own set only, which the loads of every way afterwards show.
  task automatic fills_against_parked_rows(int bank, int first_set);
    bit [41:0] lines[5];
    int saved;
    for (int i = 0; i < 5; i++)
      cache.warm_set(bank, first_set + i, 34'h3C1, 34'h3C2, 34'h3C3, 34'h3C4);
    feed();
    quiesce(20);
    saved = cache.max_bank_misses;
    cache.max_bank_misses = 8;
    cache.close_pair();
    for (int i = 0; i < 5; i++) begin
      lines[i] = {34'h3C5 + 34'(i), 6'(first_set + i), 2'(bank)};
      must(cache.put_access(KIND_LOAD, {lines[i], 6'(8 * i)}, 3, 0, 0, 0, 0), "miss that parks");
    end
    for (int i = 4; i >= 0; i--)
      finish_line(cache, lines[i]);
    for (int i = 0; i < 5; i++)
      for (int way = 0; way < 4; way++)
        must(cache.put_access(KIND_LOAD, {line_in(cache, bank, first_set + i, way), 6'(8 * way)}, 3, 0, 0, 0, 0),
             "load of every way");
    cache.max_bank_misses = saved;
    feed();
    checkpoint($sformatf("fills newest first against parked rows of bank %0d", bank));
  endtask

  // Log reads that wait behind a burst of mismatches
  // One mismatch a cycle keeps the log's write queue busy, and LOG_LO waits until it is
  // empty. Each LOG_LO read follows a STAMP read, and must still give the oldest entry.
  task automatic log_reads_in_burst();
    bit [31:0] oldest, value;
    bit [15:0] first_stamp, span;
    bit done;
    int reads;
    real start_ns, wait_ns;
    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    checkpoint("log emptied for the burst");
    cache.close_pair();
    void'(wrong_writeback(0, 1, 1, 0, 0, 0));
    feed();
    quiesce(20);
    reg_read(REG_LOG_LO, oldest);

    first_stamp = cache.stamp;
    for (int k = 0; k < 120; k++)
      void'(wrong_writeback(k % 4, k % 4, (k / 4) % 4, 0, 0, 0));
    span = cache.stamp - first_stamp;
    feed();
    done = 0;
    reads = 0;
    fork
      begin
        wait_idle();
        done = 1;
      end
      begin
        repeat (20) @(posedge clk);
        while (!done) begin
          reg_read(REG_STAMP, value);
          if (!value[16] || 16'(value[15:0] - first_stamp) > span)
            fail($sformatf("STAMP read during a mismatch burst gives 0x%08h, stamps %0d to %0d", value, first_stamp,
                           16'(first_stamp + span)));
          start_ns = $realtime;
          reg_read(REG_LOG_LO, value);
          if (reads == 0)
            wait_ns = $realtime - start_ns;
          if (value != oldest)
            fail($sformatf("LOG_LO read during a mismatch burst gives 0x%08h, the oldest entry is 0x%08h", value, oldest));
          reads++;
        end
      end
    join
    sb.note($sformatf("%0d pairs of register reads during a burst of 120 mismatches, the first LOG_LO read in %0.1f ns",
                      reads, wait_ns));
    if (reads == 0)
      fail("no register read met the mismatch burst");
    checkpoint("log reads behind a mismatch burst", 1);
  endtask

  // Mismatches of bank 0 and another bank in one cycle at every slot of the log's order
  // queue. A pair and a single mismatch move the queue on by three slots, so sixteen of
  // them start a pair at each of its sixteen slots. The gaps keep every write queue from
  // filling.
  task automatic mismatches_of_one_cycle();
    reg_write(REG_CTRL, CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    quiesce(20);
    cache.close_pair();
    for (int other = 1; other < 4; other++) begin
      for (int slot = 0; slot < 16; slot++) begin
        void'(wrong_writeback(0, slot % 4, slot / 4, 0, 1, 3));
        void'(wrong_writeback(other, (slot + 1) % 4, (slot / 4 + 1) % 4, 1, 0, 0));
        void'(wrong_writeback((other + slot) % 4, (slot + 2) % 4, slot % 4, 0, 0, 3));
      end
      cache.close_pair();
      feed();
      checkpoint($sformatf("mismatches of banks 0 and %0d in one cycle", other), other == 3);
    end
  endtask
