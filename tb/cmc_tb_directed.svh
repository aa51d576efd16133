// Directed cases of the review, ECC, log, enable and ahb runs, included in cmc_tb

  // Review cases (d) and (e)
  task automatic review_directed();
    longint clean_span, span;

    // Four misses and fills of bank 1 before any fault, for (e)
    fill_span(1, 24, clean_span);

    // (d) A fill of the set meets the park of a newer miss of that set
    case_fill_at_park(cache, 0, 10, 11, 1);
    feed();
    checkpoint("(d) fill one slot after a miss of its set");
    case_fill_at_park(cache, 0, 12, 11, 2);
    feed();
    checkpoint("(d) fill two slots after a miss of its set");
    case_fill_at_park(cache, 0, 13, 11, 3);
    feed();
    checkpoint("(d) fill three slots after a miss of its set");
    case_fill_read_neighbour(cache, 0, 14, 15, 1);
    feed();
    checkpoint("(d) fill of the set right before a FILL_READ");
    case_fill_read_neighbour(cache, 0, 18, 21, 0);
    feed();
    checkpoint("(d) fill of the set right after a FILL_READ and its FILL");

    // (e) Reported outcomes that differ from the shadow's
    case_hit_miss_then_fill(cache, 1, 8, 9, 0);
    feed();
    checkpoint("(e) hit reported as a miss, its fill before the HIT result returns");
    case_hit_miss_then_fill(cache, 1, 10, 9, 8);
    feed();
    checkpoint("(e) hit reported as a miss, its fill after the HIT result");
    case_hit_miss_no_fill(cache, 2, 8, 13);
    feed();
    checkpoint("(e) five hits reported as misses, no fills");
    case_miss_hit_no_fill(cache, 1, 12, 17);
    feed();
    checkpoint("(e) five misses reported as hits, no fills");
    fill_span(1, 36, span);
    sb.note($sformatf("(e) four misses and fills of bank 1: %0d cycles before the faults, %0d after", clean_span, span));
    if (span != clean_span)
      fail($sformatf("(e) four misses and fills of bank 1 took %0d cycles after the misses reported as hits, %0d before",
                     span, clean_span));
    case_store_outcomes(cache, 3, 8);
    feed();
    checkpoint("(e) stores with other reported outcomes");

    // Rows parked for hits reported as misses stay until a fill of their set and way
    fill_span(2, 24, span);
    sb.note($sformatf("(e) four misses and fills: %0d cycles in bank 2, where rows parked for misses without fills are still held",
                      span));

    // In-flight lists whose first entries are freed by HIT results
    killed_ahead_case();
    table_end_case();
    list_across_free_case();

    // Store check of the second record against a buffer of another set
    case_store_same_tag(cache, 0, 1, 61);
    feed();
    checkpoint("(e) store behind a buffered beat of another set with the same tag");

    // Line state and PLRU of each set kept apart
    case_every_set(cache, 0, 34'h180);
    feed();
    checkpoint("state of every set of bank 0", 1);
  endtask

  // Issue span of four misses to cold sets of one bank and their fills
  task automatic fill_span(int bank, int first_set, output longint span);
    cmc_item first, last;
    bit [41:0] lines[4];
    cache.close_pair();
    first = cache.put_access(KIND_LOAD, {line_in(cache, bank, 0, 0), 6'd0}, 3, 0, 0, 0, 0);
    foreach (lines[i]) begin
      lines[i] = {34'h190, 6'(first_set + i), 2'(bank)};
      if (cache.put_access(KIND_LOAD, {lines[i], 6'd0}, 3, 0, 0, 0, 0) == null)
        fail($sformatf("fills of bank %0d: miss of set %0d refused, %0d misses outstanding in the bank, victim way %0d in state %0d",
                       bank, first_set + i, cache.bank_misses(bank), cache.victim_of((first_set + i) * 4 + bank),
                       cache.state[(first_set + i) * 4 + bank][cache.victim_of((first_set + i) * 4 + bank)]));
    end
    foreach (lines[i])
      finish_line(cache, lines[i], 0);
    last = cache.put_access(KIND_LOAD, {line_in(cache, bank, 0, 1), 6'd0}, 3, 0, 0, 0, 0);
    if (first == null || last == null || !first.rec.hit || !last.rec.hit) begin
      fail($sformatf("fills of bank %0d: the bracketing loads of set 0 are not hits", bank));
      span = -1;
      return;
    end
    cache.corrupt_state(first);
    cache.corrupt_state(last);
    feed();
    bracket_span($sformatf("fills of bank %0d", bank), span);
    checkpoint($sformatf("(e) four misses and fills in bank %0d", bank));
  endtask

  // Single and double errors in each way of bank 0
  task automatic ecc_every_way();
    for (int way = 1; way < 4; way++) begin
      cache.warm_set(0, 20 + way, 34'h501, 34'h502, 34'h503, 34'h504);
      aim_victim(cache, 0, 20 + way, way);
      feed();
      ecc_case(0, 20 + way, 3 + 9 * way, -1, 1, 0, $sformatf("single error in a tag bit of way %0d", way));
      cache.warm_set(0, 24 + way, 34'h501, 34'h502, 34'h503, 34'h504);
      aim_victim(cache, 0, 24 + way, way);
      feed();
      ecc_case(0, 24 + way, 34 + way, 39, 1, 1, $sformatf("double error in check bits of way %0d", way));
    end
  endtask

  // A store miss waits in the list of its line behind two entries that HIT results
  // free. Outstanding misses fill three quarters of the low half first, so that the
  // second entry of the line, freed before the first, lies above them in the low half
  // and the pair still finds a free entry in each half.
  task automatic killed_ahead_case();
    bit [41:0] held[$];
    bit [41:0] l;
    int saved;
    cache.warm_set(0, 40, 34'h1B1, 34'h1B2, 34'h1B3, 34'h1B4);
    cache.warm_set(1, 40, 34'h1B1, 34'h1B2, 34'h1B3, 34'h1B4);
    feed();
    checkpoint("(e) sets for the list with freed entries");
    saved = cache.max_bank_misses;
    cache.max_bank_misses = 16;
    cache.close_pair();
    hold_misses(cache, 2, 56, IN_FLIGHT_DEPTH * 3 / 8, 34'h1A0, held);
    l = line_in(cache, 0, 40, 1);
    killed_ahead(cache, 0, 40, 1, l);
    model.keep_killed = 1;
    feed();
    model.keep_killed = 0;
    model.free_killed();

    // The fill comes once the HIT results have freed their entries
    must(cache.put_line(l, 40), "fill L");
    cache.intend(cache.out[cache.out.size() - 1].stamp, CLS_FILL);
    must(cache.put_access(KIND_LOAD, {l, 6'd40}, 3, 0, 0, 0, 0), "load of the stored beat");
    load_ways(cache, 0, 40, 8);
    foreach (held[i])
      finish_line(cache, held[i]);
    cache.max_bank_misses = saved;
    feed();
    checkpoint("(e) store miss behind two entries freed by HIT results");
  endtask

  // The last entry of a full table heads a list whose second entry takes an entry
  // freed by another fill
  task automatic table_end_case();
    bit [41:0] held[$];
    bit [41:0] p;
    int saved;
    saved = cache.max_bank_misses;
    cache.max_bank_misses = IN_FLIGHT_DEPTH + 8;
    cache.close_pair();
    hold_misses(cache, 3, 56, IN_FLIGHT_DEPTH - 1, 34'h1C0, held);
    p = {34'h1C8, 6'd63, 2'd3};
    must(cache.put_access(KIND_LOAD, {p, 6'd8}, 3, 0, 0, 0, 0), "miss P in the last entry");
    must(cache.put_line(held[5], 0), "fill of another line");
    must(cache.put_access(KIND_STORE, {p, 6'd16}, 3, 0, 0, 0, 0), "secondary store of P");
    finish_line(cache, p);
    must(cache.put_access(KIND_LOAD, {p, 6'd16}, 3, 0, 0, 0, 0), "load of P's stored beat");
    foreach (held[i])
      finish_line(cache, held[i]);
    cache.max_bank_misses = saved;
    feed();
    checkpoint("(e) list headed by the last entry of a full table");
  endtask

  // A list of two entries waits while an entry of another line is freed, with the list
  // headed by each entry of the low half in turn. Held misses of bank 3 take the entries
  // below it, because a record alone takes the lowest free entry of the low half.
  task automatic list_across_free_case();
    bit [41:0] held[$];
    int saved;
    cache.warm_set(1, 42, 34'h1E1, 34'h1E2, 34'h1E3, 34'h1E4);
    saved = cache.max_bank_misses;
    cache.max_bank_misses = IN_FLIGHT_DEPTH / 2;
    for (int head = 0; head < IN_FLIGHT_DEPTH / 2; head++) begin
      held.delete();
      cache.close_pair();
      for (int i = 0; i < head; i++) begin
        held.push_back({34'h1F0 + 34'(head), 6'(24 + i), 2'd3});
        must(cache.put_access(KIND_LOAD, {held[i], 6'd0}, 3, 0, 0, 0, 0), "miss held below the list");
      end
      list_across_free(cache, {34'h1E5 + 34'(head), 6'd42, 2'd1}, line_in(cache, 2, 6, head % 4), 16);
      foreach (held[i])
        finish_line(cache, held[i], 0);
      feed();
      checkpoint($sformatf("(e) list headed by entry %0d while another line's entry is freed", head));
    end
    cache.max_bank_misses = saved;
  endtask

  // OVERFLOW comes on the 256th cycle that a miss waits with the table full
  task automatic overflow_wait();
    bit [41:0] lines[IN_FLIGHT_DEPTH + 1];
    cmc_item item;
    longint wait_cycles;
    cache.max_waiting = IN_FLIGHT_DEPTH + 1;
    cache.max_bank_misses = 16;
    cache.close_pair();
    for (int i = 0; i <= IN_FLIGHT_DEPTH; i++) begin
      lines[i] = {34'h610, 6'(50 + i / 4), 2'(i % 4)};
      item = cache.put_access(KIND_LOAD, {lines[i], 6'(8 * (i % 8))}, 3, 0, 0, 0, 0);
      must(item, "miss against a full table");
    end
    cache.intend(item.rec.stamp, CLS_OVERFLOW);
    cache.complete_all(0);
    cache.max_waiting = IN_FLIGHT_DEPTH;
    cache.max_bank_misses = 4;
    feed();
    quiesce(500);
    if (sb.pulses.size() != 1) begin
      fail($sformatf("OVERFLOW wait: %0d trigger pulses, expected one", sb.pulses.size()));
    end else begin
      wait_cycles = sb.pulses[0].edge_no - item.accept_edge;
      sb.note($sformatf("OVERFLOW raised %0d cycles after the waiting record was taken", wait_cycles));
      // 256 cycles of wait, the last of them the issue (E1), then seven edges to E8
      if (wait_cycles < 256 + 7 || wait_cycles > 256 + 24)
        fail($sformatf("OVERFLOW raised %0d cycles after the waiting record was taken, expected at least 263", wait_cycles));
    end
    checkpoint("OVERFLOW after 256 cycles of waiting", 0, 500);
  endtask

  // Mismatches at two a cycle while the log is full: every one counts as dropped
  task automatic log_drop_burst();
    cache.complete_all(0);
    for (int k = 0; k < 24; k++) begin
      cmc_item first, second;
      first = warm_access(k % 4, 0, 1, 1, 4);
      second = warm_access((k + 1) % 4, 1, 0, 1, 4);
      if (first == null || second == null) begin
        fail("log burst: a load of a warm line was refused");
        return;
      end
      first.rec.writeback = !first.rec.writeback;
      second.rec.writeback = !second.rec.writeback;
      cache.intend(first.rec.stamp, CLS_WRITEBACK);
      cache.intend(second.rec.stamp, CLS_WRITEBACK);
    end
    cache.complete_all(0);
    feed();
    quiesce(40);
  endtask

  task automatic load_behind_store(int bank, int set, bit wrong_state, string what);
    cmc_item load, fill;
    case_load_behind_store(cache, bank, set, wrong_state, load, fill);
    feed();
    quiesce(20);
    if (load != null && fill != null && load.accept_edge <= fill.accept_edge)
      fail($sformatf("%s: case setup: the load was taken at edge %0d, not after the fill at edge %0d", what,
                     load.accept_edge, fill.accept_edge));
    checkpoint(what);
  endtask

  // Core reset with the emulated core, then checking turned on with an empty cache
  task automatic enable_empty(string what);
    core_reset_pulse(RESET_NS);
    expect_reset_state(what, 0);
    cache.reset();
    reg_write(REG_CTRL, CTRL_STOP | CTRL_LOG);
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG);
    pulses_after_reset_from = -1;
  endtask

  // The first access after check_en is a load miss, whose fill reaches the line channel
  // lead cycles before the load's record (0: both in one cycle). The fill must wait for
  // the load, so nothing is raised.
  task automatic enable_fill_first(int lead);
    bit [41:0] line;
    cmc_item load, fill;
    bit [15:0] first;
    string what;
    what = $sformatf("fill %0d cycles ahead of the first load after check_en", lead);
    enable_empty({what, ": reset"});
    line = {34'h3B1 + 34'(lead), 6'd11, 2'd1};
    first = cache.stamp;
    cache.close_pair();
    load = cache.put_access(KIND_LOAD, {line, 6'd16}, 3, 0, 0, 0, lead);
    fill = cache.put_line(line, 0);
    must(load, "first load");
    must(fill, "fill of the first load");
    if (load == null || fill == null)
      return;
    if (load.rec.hit || load.rec.victim != 0 || load.rec.state != RS_EXCLUSIVE || fill.way != 0 ||
        fill.stamp != first + 16'd1)
      fail($sformatf("%s: case setup: load %s, fill %s", what, load.describe(), fill.describe()));
    feed();
    quiesce(60);
    if (load.accept_edge - fill.accept_edge != lead)
      fail($sformatf("%s: case setup: fill taken at edge %0d and load at edge %0d", what, fill.accept_edge,
                     load.accept_edge));
    if (trig_stop)
      fail($sformatf("%s: trig_stop is high", what));
    checkpoint(what);
    expect_reg(REG_STAMP, 32'h1_0000 | 32'(first + 16'd2), {what, ": STAMP"});
    expect_reg(REG_CNT + 12'(8 * CNT_MISS), 1, {what, ": MISS counter"});
    expect_reg(REG_CNT + 12'(8 * CNT_FILL), 1, {what, ": FILL counter"});
    expect_reg(REG_LOG_COUNT, 0, {what, ": LOG_COUNT"});
  endtask

  // Acceptance to trigger of the first record after check_en: a lone eviction of a line
  // that the emulated cache kept from before (the shadow is empty, so EVICT), then a
  // load with a wrong reported state after a reset of both
  task automatic first_record_latency();
    bit [41:0] line;
    cmc_item item;
    longint latency;
    int gset;
    string what;

    // Eviction alone
    what = "eviction as the first record after check_en";
    core_reset_pulse(RESET_NS);
    expect_reset_state({what, ": reset"}, 0);
    cache.reset();
    line = {34'h3C1, 6'd13, 2'd3};
    gset = cache.gset_of(line);
    cache.close_pair();
    must(cache.put_access(KIND_LOAD, {line, 6'd0}, 3, 0, 0, 0, 0), "miss while checking is off");
    finish_line(cache, line);
    feed();
    if (cache.hit_way(line) != 0)
      fail($sformatf("%s: case setup: the line is not in way 0", what));
    enable(CTRL_CHECK | CTRL_STOP | CTRL_LOG, 0);
    pulses_after_reset_from = -1;
    repeat (30) @(posedge clk);
    item = new();
    item.is_line = 1;
    item.line_kind = 1;
    item.line = line;
    item.way = 0;
    item.line_data = cache.data[gset][0];
    item.stamp = cache.take_stamp();
    item.gap = 0;
    item.note = "eviction of a line held before check_en";
    cache.state[gset][0] = ST_INVALID;
    cache.retired[gset] = 1;
    cache.intend(item.stamp, CLS_EVICT);
    cache.emit(item);
    feed();
    quiesce(30);
    if (sb.pulses.size() != 1 || sb.pulses[0].summary != 8'h10) begin
      fail($sformatf("%s: %0d trigger pulses, expected one with summary bit 4", what, sb.pulses.size()));
    end else begin
      latency = sb.pulses[0].edge_no - item.accept_edge;
      sb.note($sformatf("%s: trigger %0d cycles after acceptance", what, latency));
      if (latency > 9)
        fail($sformatf("%s: trigger %0d cycles after acceptance, the limit is 9", what, latency));
    end
    checkpoint(what);
    expect_reg(REG_STAMP, 32'h1_0000 | 32'(item.stamp + 16'd1), {what, ": STAMP"});

    // Trace record alone
    what = "trace record as the first record after check_en";
    enable_empty({what, ": reset"});
    repeat (30) @(posedge clk);
    line = {34'h3C2, 6'd13, 2'd0};
    cache.close_pair();
    item = cache.put_access(KIND_LOAD, {line, 6'd8}, 3, 0, 0, 0, 0);
    must(item, "first load");
    if (item == null)
      return;
    cache.corrupt_state(item);
    feed();
    quiesce(30);
    if (sb.pulses.size() != 1) begin
      fail($sformatf("%s: %0d trigger pulses, expected one", what, sb.pulses.size()));
    end else begin
      latency = sb.pulses[0].edge_no - item.accept_edge;
      sb.note($sformatf("%s: trigger %0d cycles after acceptance", what, latency));
      if (latency > 8)
        fail($sformatf("%s: trigger %0d cycles after acceptance, expected 8", what, latency));
    end
    finish_line(cache, line);
    feed();
    checkpoint(what);
  endtask

  // hresetn falls in the data phase of a read of ID, between two hclk edges, and is held
  // for the minimum length. ahb_hreadyout must be 1 throughout, and 0 again once hresetn
  // rises until the slave's synchronizer releases, and a read made at once must be served.
  task automatic ahb_reset_in_read();
    bit [31:0] value;
    int resp;
    bit low_seen;
    string what;
    what = "hresetn in the data phase of a read of ID";
    quiesce(20);
    @(posedge hclk);
    ahb_address(1, REG_ID, 0, 3'd2, 2'b10);
    @(posedge hclk);
    if (!ahb_hready)
      fail($sformatf("%s: case setup: the address phase was not taken", what));
    ahb_data(0);
    @(posedge hclk);
    #(HCLK_NS * 0.3);
    if (ahb_hreadyout)
      fail($sformatf("%s: case setup: ahb_hreadyout is 1 in the data phase", what));
    hresetn = 0;
    #0.001;
    if (!ahb_hreadyout)
      fail($sformatf("%s: ahb_hreadyout is 0 1 ps after hresetn fell", what));
    low_seen = 0;
    repeat (int'(RESET_NS / 0.25)) begin
      #0.25;
      if (!ahb_hreadyout && !low_seen) begin
        fail($sformatf("%s: ahb_hreadyout is 0 at %0.2f ns with hresetn low", what, $realtime));
        low_seen = 1;
      end
    end
    hresetn = 1;
    ahb_hsel = 1;
    ahb_haddr = REG_ID;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b10;
    #0.001;
    if (ahb_hreadyout)
      fail($sformatf("%s: ahb_hreadyout is 1 right after hresetn rose, before the slave's synchronizer released", what));
    ahb_transfer_now(REG_ID, 0, 0, value, resp);
    if (resp != RESP_ERROR && !(resp == RESP_OKAY && value == ID_VALUE))
      fail($sformatf("%s: read of ID right after hresetn: response %0d value 0x%08h", what, resp, value));
    expect_reg(REG_ID, ID_VALUE, {what, ": ID afterwards"});
  endtask
