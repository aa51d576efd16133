// Directed record sequences for the bench
//
// Each case is a short sequence of legal records from the emulated cache,
// sometimes with one deliberate fault, built on sets that the caller gives it.
// Timing hints (lane, pair, gap) set the arrival order across the channels.
`timescale 1ns / 1ps

package cmc_cases_pkg;
  import cmc_pkg::*;
  import cmc_model_pkg::*;
  import cmc_cache_pkg::*;

  function automatic bit [41:0] line_in(cmc_cache g, int bank, int set, int way);
    int gset;
    gset = set * 4 + bank;
    return {g.tag[gset][way], 6'(set), 2'(bank)};
  endfunction

  function automatic bit [47:0] byte_addr(bit [41:0] line, int offset = 0);
    return {line, 6'(offset)};
  endfunction

  function automatic void must(cmc_item item, string what);
    if (item == null)
      $display("BENCH FAIL case setup: %s was not a legal access", what);
  endfunction

  // Eviction, if one is due, and fill of a waiting line
  function automatic void finish_line(cmc_cache g, bit [41:0] line, int gap = 0);
    while (g.miss_of(line) != null)
      void'(g.put_line(line, gap));
  endfunction

  // Loads that leave the given way as the PLRU victim of a full set
  function automatic void aim_victim(cmc_cache g, int bank, int set, int way);
    int first, second;
    case (way)
      0: begin first = 1; second = 2; end
      1: begin first = 0; second = 2; end
      2: begin first = 3; second = 0; end
      default: begin first = 2; second = 0; end
    endcase
    must(g.put_access(KIND_LOAD, byte_addr(line_in(g, bank, set, first))), "victim aim");
    must(g.put_access(KIND_LOAD, byte_addr(line_in(g, bank, set, second))), "victim aim");
  endfunction

  function automatic void warm_bank(cmc_cache g, int bank, int first_set, int sets);
    for (int s = first_set; s < first_set + sets; s++)
      g.warm_set(bank, s, 34'h1, 34'h2, 34'h3, 34'h4);
  endfunction

  // R1: a buffered store beat of Y, then Y's eviction and the fill of X into the same way
  function automatic void case_r1(cmc_cache g, int bank, int set);
    bit [41:0] y, w3, w0, x;
    g.warm_set(bank, set, 34'h11, 34'h12, 34'h13, 34'h14);
    y = line_in(g, bank, set, 2);
    w3 = line_in(g, bank, set, 3);
    w0 = line_in(g, bank, set, 0);
    x = {34'h15, 6'(set), 2'(bank)};
    must(g.put_access(KIND_STORE, byte_addr(y, 24), 3), "store Y beat 1");
    g.close_pair();

    // Every slot from the store to the fill reads beat 0, so the merged beat stays buffered
    must(g.put_access(KIND_STORE, byte_addr(y, 0), 3, 0, 0, 1, 0), "store Y beat 0");
    must(g.put_access(KIND_LOAD, byte_addr(w3, 8), 3, 0, 1, 0, 0), "load way 3");
    must(g.put_access(KIND_LOAD, byte_addr(w0, 0), 3, 0, 0, 1, 0), "load way 0");
    must(g.put_access(KIND_LOAD, byte_addr(x, 0), 3, 0, 1, 0, 0), "miss X into way 2");
    must(g.put_line(x, 0), "evict Y");
    must(g.put_line(x, 0), "fill X");
    for (int beat = 0; beat < 4; beat++)
      must(g.put_access(KIND_LOAD, byte_addr(x, 16 * beat), 3, 0, beat % 2, beat % 2 == 0, 0), "load X");
    g.close_pair();
  endfunction

  // R5: load X, store X, load Y, store Y to beat 0 of one bank
  function automatic void case_r5(cmc_cache g, int bank, int first_set, int sets, int rounds);
    for (int r = 0; r < rounds; r++) begin
      int set;
      bit [41:0] x, y;
      int offset;
      set = first_set + r % sets;
      x = line_in(g, bank, set, r % 4);
      y = line_in(g, bank, first_set + (r + 1) % sets, (r + 2) % 4);
      offset = 8 * (r % 2);
      must(g.put_access(KIND_LOAD, byte_addr(x, offset), 3, 0, 0, 1, 0), "R5 load X");
      must(g.put_access(KIND_STORE, byte_addr(x, offset), 3, 0, 1, 0, 0), "R5 store X");
      must(g.put_access(KIND_LOAD, byte_addr(y, offset), 3, 0, 0, 1, 0), "R5 load Y");
      must(g.put_access(KIND_STORE, byte_addr(y, offset), 3, 0, 1, 0, 0), "R5 store Y");
    end
    g.close_pair();
  endfunction

  // R12: five misses in one bank before the first fill, and two misses in one set
  function automatic void case_r12(cmc_cache g, int bank, int first_set);
    bit [41:0] lines[5];
    bit [41:0] a, b;
    int saved;
    saved = g.max_bank_misses;
    g.max_bank_misses = 8;
    for (int i = 0; i < 5; i++) begin
      lines[i] = {34'h21, 6'(first_set + i), 2'(bank)};
      must(g.put_access((i == 2) ? KIND_STORE : KIND_LOAD, byte_addr(lines[i], 8 * i), 3), "R12 miss");
    end
    for (int i = 0; i < 5; i++)
      finish_line(g, lines[i]);
    for (int i = 0; i < 5; i++)
      must(g.put_access(KIND_LOAD, byte_addr(lines[i], 8 * i), 3), "R12 load");

    // Second fill of a set must keep the first fill's tag
    a = {34'h22, 6'(first_set + 5), 2'(bank)};
    b = {34'h23, 6'(first_set + 5), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(a), 3), "miss A");
    must(g.put_access(KIND_STORE, byte_addr(b, 16), 3), "miss B");
    finish_line(g, b);
    finish_line(g, a);
    must(g.put_access(KIND_LOAD, byte_addr(a), 3), "load A");
    must(g.put_access(KIND_LOAD, byte_addr(b, 16), 3), "load B");
    g.close_pair();
    g.max_bank_misses = saved;
  endfunction

  // (a) An eviction that arrives before the older hit of its line, and one that arrives late
  function automatic void case_early_evict(cmc_cache g, int bank, int set);
    bit [41:0] x, w3, w0, y;
    cmc_item item;
    g.warm_set(bank, set, 34'h31, 34'h32, 34'h33, 34'h34);
    x = line_in(g, bank, set, 2);
    w3 = line_in(g, bank, set, 3);
    w0 = line_in(g, bank, set, 0);
    y = {34'h35, 6'(set), 2'(bank)};
    g.close_pair();
    item = g.put_access(KIND_LOAD, byte_addr(x, 40), 3, 0, 0, 0, 60);
    must(item, "hit X held back");
    must(g.put_access(KIND_LOAD, byte_addr(w3), 3, 0, 0, 0, 0), "load way 3");
    must(g.put_access(KIND_LOAD, byte_addr(w0), 3, 0, 0, 0, 0), "load way 0");
    must(g.put_access(KIND_LOAD, byte_addr(y), 3, 0, 0, 0, 0), "miss Y evicting X");
    must(g.put_line(y, 0), "evict X early");
    must(g.put_line(y, 30), "fill Y");
  endfunction

  function automatic void case_late_evict(cmc_cache g, int bank, int set);
    bit [41:0] x, y;
    int v;
    g.warm_set(bank, set, 34'h41, 34'h42, 34'h43, 34'h44);
    g.close_pair();
    v = g.victim_of(set * 4 + bank);
    x = line_in(g, bank, set, v);
    y = {34'h45, 6'(set), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(y), 3, 0, 0, 0, 0), "miss Y evicting X");
    must(g.put_line(y, 60), "evict X late");
    must(g.put_access(KIND_LOAD, byte_addr(x, 8), 3, 0, 0, 0, 0), "access X after its way is PENDING");
    must(g.put_line(y, 0), "fill Y");
    finish_line(g, x);
    must(g.put_access(KIND_LOAD, byte_addr(x, 8), 3), "load X");
    must(g.put_access(KIND_LOAD, byte_addr(y), 3), "load Y");
    g.close_pair();
  endfunction

  // (b) A load hit on lane 1 of a same-bank pair, then a fill into the same set
  function automatic void case_pair_then_fill(cmc_cache g, int bank, int set, int other_set);
    bit [41:0] z, w, other;
    int v, u;
    g.warm_set(bank, set, 34'h51, 34'h52, 34'h53, 34'h54);
    g.warm_set(bank, other_set, 34'h51, 34'h52, 34'h53, 34'h54);
    g.close_pair();
    z = {34'h55, 6'(set), 2'(bank)};
    v = g.victim_of(set * 4 + bank);
    must(g.put_access(KIND_LOAD, byte_addr(z), 3, 0, 0, 0, 0), "miss Z");
    must(g.put_line(z, 0), "evict");
    u = (v + 1) % 4;
    w = line_in(g, bank, set, u);
    other = line_in(g, bank, other_set, 1);
    must(g.put_access(KIND_LOAD, byte_addr(other), 3, 0, 0, 1, 4), "lane 0 of the pair");
    must(g.put_access(KIND_LOAD, byte_addr(w, 16), 3, 0, 1, 0, 0), "lane 1 hit W");
    must(g.put_line(z, 0), "fill Z");
    must(g.put_access(KIND_LOAD, byte_addr(w, 16), 3, 0, 0, 1, 0), "load W");
    must(g.put_access(KIND_LOAD, byte_addr(z), 3, 0, 1, 0, 0), "load Z");
    g.close_pair();
  endfunction

  // (b) as stated: the fill goes into W's own way, which is not PENDING, so only FILL is raised
  function automatic void case_pair_then_bad_fill(cmc_cache g, int bank, int set, int other_set);
    bit [41:0] w, other;
    g.warm_set(bank, set, 34'h61, 34'h62, 34'h63, 34'h64);
    g.warm_set(bank, other_set, 34'h61, 34'h62, 34'h63, 34'h64);
    g.close_pair();
    w = line_in(g, bank, set, 1);
    other = line_in(g, bank, other_set, 2);
    must(g.put_access(KIND_LOAD, byte_addr(other), 3, 0, 0, 1, 4), "lane 0 of the pair");
    must(g.put_access(KIND_LOAD, byte_addr(w, 32), 3, 0, 1, 0, 0), "lane 1 hit W");
    void'(g.fill_into(bank, set, 1, 34'h65, 0));
  endfunction

  // (c) Store and load misses: the fill carries memory data, waiting data applies after it
  function automatic void case_miss_data(cmc_cache g, int bank, int set);
    bit [41:0] m, n;
    cmc_item item;
    g.close_pair();
    m = {34'h71, 6'(set), 2'(bank)};
    n = {34'h72, 6'(set), 2'(bank)};
    must(g.put_access(KIND_STORE, byte_addr(m, 4), 2), "store miss M");
    must(g.put_access(KIND_STORE, byte_addr(m, 20), 1), "secondary store M");
    must(g.put_access(KIND_LOAD, byte_addr(m, 0), 3), "secondary load M");
    finish_line(g, m);
    must(g.put_access(KIND_LOAD, byte_addr(m, 0), 3), "load M beat 0");
    must(g.put_access(KIND_LOAD, byte_addr(m, 16), 3), "load M beat 1");

    // Wrong data on a load miss, riding with the fill and as a data operation
    item = g.put_access(KIND_LOAD, byte_addr(n, 8), 3);
    must(item, "load miss N");
    g.corrupt_load(item);
    item = g.put_access(KIND_LOAD, byte_addr(n, 48), 3);
    must(item, "secondary load N");
    g.corrupt_load(item);
    must(g.put_access(KIND_LOAD, byte_addr(n, 16), 2), "secondary load N good");
    finish_line(g, n);
    must(g.put_access(KIND_LOAD, byte_addr(n, 8), 3), "load N");
    g.close_pair();
  endfunction

  // Two records of one bank in one transfer, and same-set records in consecutive cycles
  function automatic void case_same_bank(cmc_cache g, int bank, int set, int other_set);
    bit [41:0] a, b, c, d, e;
    g.warm_set(bank, set, 34'h81, 34'h82, 34'h83, 34'h84);
    g.warm_set(bank, other_set, 34'h81, 34'h82, 34'h83, 34'h84);
    g.close_pair();
    a = line_in(g, bank, set, 0);
    b = line_in(g, bank, set, 3);
    c = line_in(g, bank, other_set, 2);
    d = {34'h85, 6'(set), 2'(bank)};
    e = {34'h86, 6'(set), 2'(bank)};

    // Same set in one transfer
    must(g.put_access(KIND_STORE, byte_addr(a, 8), 3, 0, 0, 1, 0), "pair store A");
    must(g.put_access(KIND_LOAD, byte_addr(a, 8), 3, 0, 1, 0, 0), "pair load A");
    must(g.put_access(KIND_LOAD, byte_addr(b), 3, 0, 0, 1, 0), "pair load B");
    must(g.put_access(KIND_STORE, byte_addr(c, 32), 2, 0, 1, 0, 0), "pair store C");
    must(g.put_access(KIND_LOAD, byte_addr(d), 3, 0, 0, 1, 0), "pair miss D");
    must(g.put_access(KIND_STORE, byte_addr(d, 4), 2, 0, 1, 0, 0), "pair secondary D");

    // Same set, one record a cycle: touch then miss, so the victim depends on the touch
    must(g.put_access(KIND_LOAD, byte_addr(line_in(g, bank, set, 1)), 3, 0, 0, 0, 0), "touch");
    must(g.put_access(KIND_LOAD, byte_addr(e), 3, 0, 0, 0, 0), "miss E");
    must(g.put_access(KIND_LOAD, byte_addr(b, 56), 3, 0, 0, 0, 0), "hit B");
    must(g.put_access(KIND_DOWNGRADE, byte_addr(b), 0, 0, 0, 0, 0), "downgrade B");
    must(g.put_access(KIND_STORE, byte_addr(b, 56), 3, 0, 0, 0, 0), "store B after downgrade");
    must(g.put_access(KIND_INVALIDATE, byte_addr(b), 0, 0, 0, 0, 0), "invalidate B");
    must(g.put_access(KIND_LOAD, byte_addr(b, 56), 3, 0, 0, 0, 0), "miss B into the invalid way");
    g.complete_all(0);
    must(g.put_access(KIND_LOAD, byte_addr(d, 4), 2, 0, 0, 1, 0), "load D");
    must(g.put_access(KIND_LOAD, byte_addr(e), 3, 0, 1, 0, 0), "load E");
    must(g.put_access(KIND_LOAD, byte_addr(b, 56), 3, 0, 0, 0, 0), "load B");
    g.close_pair();
  endfunction

  // Write buffer: stores to one beat of different lines, and reads of the buffered beat
  function automatic void case_store_buffer(cmc_cache g, int bank, int set);
    bit [41:0] lines[4];
    g.warm_set(bank, set, 34'h91, 34'h92, 34'h93, 34'h94);
    g.close_pair();
    foreach (lines[i])
      lines[i] = line_in(g, bank, set, i);
    for (int i = 0; i < 4; i++)
      must(g.put_access(KIND_STORE, byte_addr(lines[i], 16), 3, 0, i % 2, i % 2 == 0, 0), "store beat 1");
    for (int i = 0; i < 4; i++)
      must(g.put_access(KIND_LOAD, byte_addr(lines[3 - i], 16), 3, 0, i % 2, i % 2 == 0, 0), "load beat 1");
    for (int i = 0; i < 4; i++) begin
      must(g.put_access(KIND_STORE, byte_addr(lines[i], 48 + 2 * i), 1, 0, 0, 1, 0), "store");
      must(g.put_access(KIND_LOAD, byte_addr(lines[i], 48), 3, 0, 1, 0, 0), "load after store");
    end
    must(g.put_access(KIND_STORE, byte_addr(lines[1], 0), 3, 0, 0, 0, 0), "store then snoop");
    must(g.put_access(KIND_INVALIDATE, byte_addr(lines[1]), 0, 0, 0, 0, 0), "invalidate");
    must(g.put_access(KIND_LOAD, byte_addr(lines[1], 0), 3, 0, 0, 0, 0), "reload");
    g.complete_all(0);
    must(g.put_access(KIND_LOAD, byte_addr(lines[1], 0), 3, 0, 0, 0, 0), "load reloaded line");
    g.close_pair();
  endfunction

  // Counterexamples of the protocol models, replayed at the ports

  // stamp_wait and memory_stops: the records of two load misses wait for memory
  // while both fills arrive, so the line channel shows newer stamps for a while
  function automatic void case_stamp_wait(cmc_cache g, int bank, int set, int hold);
    bit [41:0] a, b;
    g.close_pair();
    a = {34'hA1, 6'(set), 2'(bank)};
    b = {34'hA2, 6'(set), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(a, 8), 3, 0, 0, 0, hold), "load miss A held for memory");
    must(g.put_access(KIND_LOAD, byte_addr(b, 16), 3, 0, 0, 0, 0), "load miss B");
    finish_line(g, b);
    finish_line(g, a);
    must(g.put_access(KIND_LOAD, byte_addr(a, 8), 3), "load A");
    must(g.put_access(KIND_LOAD, byte_addr(b, 16), 3), "load B");
    g.close_pair();
  endfunction

  // fill_before_park: a fill right after its miss into an empty way
  function automatic void case_fill_after_miss(cmc_cache g, int bank, int set);
    bit [41:0] a, c;
    g.close_pair();
    a = {34'hB1, 6'(set), 2'(bank)};
    c = {34'hB2, 6'(set), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(a), 3, 0, 0, 0, 0), "miss A");
    finish_line(g, a);
    must(g.put_access(KIND_LOAD, byte_addr(a, 32), 3, 0, 0, 1, 0), "load A");
    must(g.put_access(KIND_STORE, byte_addr(c, 40), 3, 0, 1, 0, 0), "store miss C");
    finish_line(g, c);
    must(g.put_access(KIND_LOAD, byte_addr(c, 40), 3, 0, 0, 1, 0), "load C");
    must(g.put_access(KIND_LOAD, byte_addr(a), 3, 0, 1, 0, 0), "load A again");
    g.close_pair();
  endfunction

  // stale_parked_row: a fill of one way lands while the next miss of the set parks
  function automatic void case_park_during_fill(cmc_cache g, int bank, int set, int other_bank);
    bit [41:0] a, b;
    g.close_pair();
    a = {34'hC1, 6'(set), 2'(bank)};
    b = {34'hC2, 6'(set), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(a), 3, 0, 0, 1, 0), "miss A");
    must(g.put_access(KIND_LOAD, byte_addr(line_in(g, other_bank, 0, 1)), 3, 0, 1, 0, 0), "other bank");
    must(g.put_access(KIND_LOAD, byte_addr(b, 8), 3, 0, 0, 0, 0), "miss B");
    finish_line(g, a);
    must(g.put_access(KIND_LOAD, byte_addr(line_in(g, other_bank, 0, 2)), 3, 0, 0, 0, 0), "other bank");
    finish_line(g, b);
    must(g.put_access(KIND_LOAD, byte_addr(a), 3, 0, 0, 1, 0), "load A");
    must(g.put_access(KIND_LOAD, byte_addr(b, 8), 3, 0, 1, 0, 0), "load B");
    g.close_pair();
  endfunction

  // late_fill_discard: an old buffered beat of a way must not drain over its fill
  function automatic void case_fill_over_buffer(cmc_cache g, int bank, int set);
    bit [41:0] a, b, l1;
    g.warm_set(bank, set, 34'hD1, 34'hD2, 34'hD3, 34'hD4);
    g.close_pair();
    a = line_in(g, bank, set, 0);
    l1 = line_in(g, bank, set, 1);
    b = {34'hD5, 6'(set), 2'(bank)};
    must(g.put_access(KIND_INVALIDATE, byte_addr(l1), 0, 0, 0, 0, 0), "invalidate way 1");
    must(g.put_access(KIND_LOAD, byte_addr(b, 8), 3, 0, 0, 0, 0), "miss B into way 1");
    must(g.put_access(KIND_STORE, byte_addr(a, 8), 3, 0, 0, 1, 0), "store A beat 0");
    must(g.put_access(KIND_INVALIDATE, byte_addr(a), 0, 0, 1, 0, 0), "invalidate A");
    finish_line(g, b);
    must(g.put_access(KIND_STORE, byte_addr(a, 0), 3, 0, 0, 0, 0), "store miss A into way 0");
    must(g.put_access(KIND_LOAD, byte_addr(b, 8), 3, 0, 0, 1, 0), "load B beat 0");
    must(g.put_access(KIND_LOAD, byte_addr(b, 0), 3, 0, 1, 0, 0), "load B beat 0");
    finish_line(g, a);
    must(g.put_access(KIND_LOAD, byte_addr(a, 8), 3, 0, 0, 0, 2), "load A beat 0");
    must(g.put_access(KIND_LOAD, byte_addr(a, 0), 3, 0, 0, 0, 0), "load A stored bytes");
    g.close_pair();
  endfunction

  // mirror_way: a store to a buffered line that has moved to another way
  function automatic void case_store_other_way(cmc_cache g, int bank, int set);
    bit [41:0] a, b, c, w2, w3;
    g.warm_set(bank, set, 34'hE1, 34'hE2, 34'hE3, 34'hE4);
    g.close_pair();
    w2 = line_in(g, bank, set, 2);
    w3 = line_in(g, bank, set, 3);
    must(g.put_access(KIND_INVALIDATE, byte_addr(line_in(g, bank, set, 0)), 0, 0, 0, 0, 0), "empty way 0");
    must(g.put_access(KIND_INVALIDATE, byte_addr(line_in(g, bank, set, 1)), 0, 0, 0, 0, 0), "empty way 1");
    a = {34'hE5, 6'(set), 2'(bank)};
    b = {34'hE6, 6'(set), 2'(bank)};
    c = {34'hE7, 6'(set), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(a, 16), 3, 0, 0, 1, 0), "miss A into way 0");
    must(g.put_access(KIND_LOAD, byte_addr(a, 24), 3, 0, 1, 0, 0), "secondary A");
    finish_line(g, a);
    must(g.put_access(KIND_LOAD, byte_addr(b, 16), 3, 0, 0, 1, 0), "miss B into way 1");
    must(g.put_access(KIND_LOAD, byte_addr(a, 16), 3, 0, 1, 0, 0), "hit A");
    must(g.put_access(KIND_STORE, byte_addr(b, 24), 3, 0, 0, 0, 0), "secondary store B");
    finish_line(g, b);
    must(g.put_access(KIND_LOAD, byte_addr(w2, 16), 3, 0, 0, 1, 0), "aim the victim at way 1");
    must(g.put_access(KIND_LOAD, byte_addr(c, 16), 3, 0, 1, 0, 0), "miss C evicting B");
    must(g.put_access(KIND_LOAD, byte_addr(w3, 16), 3, 0, 0, 1, 0), "aim the victim at way 0");
    must(g.put_access(KIND_STORE, byte_addr(b, 16), 3, 0, 1, 0, 0), "store B, a new miss evicting A");
    must(g.put_line(b, 0), "evict A");
    must(g.put_access(KIND_STORE, byte_addr(w2, 16), 3, 0, 0, 0, 0), "store to the beat of another line");
    must(g.put_line(c, 0), "evict B");
    finish_line(g, c);
    finish_line(g, b);
    must(g.put_access(KIND_LOAD, byte_addr(b, 16), 3, 0, 0, 1, 0), "load B");
    must(g.put_access(KIND_LOAD, byte_addr(c, 16), 3, 0, 1, 0, 0), "load C");
    g.close_pair();
  endfunction

  // forward_at_e6: a load in the slot after a store to its beat, after a fill
  function automatic void case_load_after_store(cmc_cache g, int bank, int set);
    bit [41:0] a;
    g.close_pair();
    a = {34'hF1, 6'(set), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(a, 48), 3, 0, 0, 1, 0), "miss A");
    must(g.put_access(KIND_LOAD, byte_addr(a, 56), 3, 0, 1, 0, 0), "secondary A");
    finish_line(g, a);
    must(g.put_access(KIND_STORE, byte_addr(a, 52), 2, 0, 0, 1, 0), "store A");
    must(g.put_access(KIND_LOAD, byte_addr(a, 48), 3, 0, 1, 0, 0), "load A, same beat");
    g.close_pair();
  endfunction

  // store_rate: stores to one beat of two lines in turn; the caller times them
  function automatic void case_store_rate(cmc_cache g, int bank, int set, int count);
    bit [41:0] x, y;
    x = line_in(g, bank, set, 0);
    y = line_in(g, bank, set, 3);
    for (int i = 0; i < count; i++)
      must(g.put_access(KIND_STORE, byte_addr((i % 2) ? y : x, 32), 3, 0, i % 2, i % 2 == 0, 0), "store");
    g.close_pair();
  endfunction

  // Fills of a set against the park of another miss of that set

  function automatic void expect_victim(cmc_item item, int way, string what);
    if (item != null && item.rec.victim != 2'(way))
      $display("BENCH FAIL case setup: %s took victim way %0d, not way %0d", what, item.rec.victim, way);
  endfunction

  // Miss X parks {X,B,C,D}, miss Y reads {A,B,C,D}, and the fill of X writes the row
  // before Y's park has settled. Y's fill must keep X in way 0, so A misses afterwards.
  function automatic void case_fill_at_park(cmc_cache g, int bank, int set, int other_set, int spacing);
    bit [41:0] a, c, d, x, y;
    cmc_item item;
    g.warm_set(bank, set, 34'h121, 34'h122, 34'h123, 34'h124);
    g.warm_set(bank, other_set, 34'h121, 34'h122, 34'h123, 34'h124);
    g.close_pair();
    a = line_in(g, bank, set, 0);
    c = line_in(g, bank, set, 2);
    d = line_in(g, bank, set, 3);
    x = {34'h125, 6'(set), 2'(bank)};
    y = {34'h126, 6'(set), 2'(bank)};
    aim_victim(g, bank, set, 0);
    item = g.put_access(KIND_LOAD, byte_addr(x, 8), 3, 0, 0, 0, 0);
    must(item, "miss X");
    expect_victim(item, 0, "miss X");
    must(g.put_line(x, 0), "evict A");
    must(g.put_access(KIND_LOAD, byte_addr(c), 3, 0, 0, 0, 0), "load C");
    item = g.put_access(KIND_LOAD, byte_addr(y, 24), 3, 0, 0, 0, 0);
    must(item, "miss Y");
    expect_victim(item, 1, "miss Y");
    for (int i = 1; i < spacing; i++)
      must(g.put_access(KIND_LOAD, byte_addr(line_in(g, bank, other_set, i % 4), 16), 3, 0, 0, 0, 0),
           "record of the bank between miss Y and fill X");
    must(g.put_line(x, 0), "fill X");
    finish_line(g, y);
    for (int beat = 0; beat < 4; beat++)
      must(g.put_access(KIND_LOAD, byte_addr(x, 16 * beat), 3, 0, beat % 2, beat % 2 == 0, 0), "load X");
    must(g.put_access(KIND_LOAD, byte_addr(y, 24), 3, 0, 0, 1, 0), "load Y");
    must(g.put_access(KIND_LOAD, byte_addr(c, 40), 3, 0, 1, 0, 0), "load C");
    must(g.put_access(KIND_LOAD, byte_addr(d, 56), 3, 0, 0, 0, 0), "load D");
    must(g.put_access(KIND_LOAD, byte_addr(a, 8), 3, 0, 0, 0, 0), "load A, a miss");
    finish_line(g, a);
    g.close_pair();
  endfunction

  // Four parked misses fill the bank's buffer, so miss Q of set S reads its row in a
  // slot of its own (FILL_READ). Fill P of the same set is sent right before fill Q, or
  // right after it, so that its row write lands as close to Q's read and write as the
  // schedule allows.
  function automatic void case_fill_read_neighbour(cmc_cache g, int bank, int set, int cold_set, bit p_first);
    bit [41:0] a, b, p, q;
    bit [41:0] cold[3];
    cmc_item item;
    int saved;
    saved = g.max_bank_misses;
    g.max_bank_misses = 8;
    g.warm_set(bank, set, 34'h131, 34'h132, 34'h133, 34'h134);
    g.close_pair();
    a = line_in(g, bank, set, 0);
    b = line_in(g, bank, set, 1);
    must(g.put_access(KIND_INVALIDATE, byte_addr(line_in(g, bank, set, 2)), 0, 0, 0, 0, 0), "empty way 2");
    must(g.put_access(KIND_INVALIDATE, byte_addr(line_in(g, bank, set, 3)), 0, 0, 0, 0, 0), "empty way 3");
    p = {34'h135, 6'(set), 2'(bank)};
    q = {34'h136, 6'(set), 2'(bank)};
    item = g.put_access(KIND_LOAD, byte_addr(p, 16), 3, 0, 0, 0, 0);
    must(item, "miss P");
    expect_victim(item, 2, "miss P");
    foreach (cold[i]) begin
      cold[i] = {34'h137, 6'(cold_set + i), 2'(bank)};
      must(g.put_access(KIND_LOAD, byte_addr(cold[i], 8 * i), 3, 0, 0, 0, 0), "miss of another set");
    end
    item = g.put_access(KIND_STORE, byte_addr(q, 40), 3, 0, 0, 0, 0);
    must(item, "store miss Q, fill-row buffer full");
    expect_victim(item, 3, "miss Q");
    if (p_first) begin
      must(g.put_line(p, 0), "fill P");
      must(g.put_line(q, 0), "fill Q");
    end else begin
      must(g.put_line(q, 0), "fill Q");
      must(g.put_line(p, 0), "fill P");
    end
    foreach (cold[i])
      finish_line(g, cold[i]);
    must(g.put_access(KIND_LOAD, byte_addr(p, 16), 3, 0, 0, 1, 0), "load P");
    must(g.put_access(KIND_LOAD, byte_addr(q, 40), 3, 0, 1, 0, 0), "load Q");
    must(g.put_access(KIND_LOAD, byte_addr(a, 0), 3, 0, 0, 1, 0), "load A");
    must(g.put_access(KIND_LOAD, byte_addr(b, 48), 3, 0, 1, 0, 0), "load B");
    foreach (cold[i])
      must(g.put_access(KIND_LOAD, byte_addr(cold[i], 8 * i), 3, 0, 0, 0, 0), "load of another set");
    g.close_pair();
    g.max_bank_misses = saved;
  endfunction

  // Reported outcomes that differ from the shadow's

  function automatic void intend_mask(cmc_cache g, bit [15:0] stamp, bit [11:0] mask);
    intent_t intent;
    intent.stamp = stamp;
    intent.mask = mask;
    g.intents.push_back(intent);
  endfunction

  // A hit of the emulated cache reported as a miss into the line's own way. The cache
  // applies the hit, so its state and data stay those of the shadow.
  function automatic cmc_item hit_reported_miss(cmc_cache g, bit [2:0] kind, bit [47:0] addr, bit [1:0] size = 3,
                                                int lane = 0, bit pair = 0);
    cmc_item item;
    item = g.put_access(kind, addr, size, 0, lane, pair, 0);
    if (item == null || !item.rec.hit) begin
      $display("BENCH FAIL case setup: the access to 0x%012h is not a hit", addr);
      return item;
    end
    item.rec.victim = item.rec.hit_way;
    item.rec.hit = 0;
    item.rec.hit_way = 0;
    item.rec.writeback = 0;
    item.note = "hit reported as a miss";
    intend_mask(g, item.rec.stamp, 12'(1) << CLS_HIT);
    return item;
  endfunction

  // A miss reported as a hit. The emulated cache applies nothing and sends no fill,
  // so the set is left alone afterwards: the shadow's victim way stays PENDING.
  function automatic cmc_item miss_reported_hit(cmc_cache g, bit [2:0] kind, bit [47:0] addr, int way,
                                                bit [1:0] size = 3);
    cmc_item item;
    bit [63:0] value;
    bit [11:0] mask;
    value = (kind == KIND_STORE) ? g.rng.next() & ((size == 3) ? '1 : ((64'd1 << (8 << size)) - 1)) : 64'd0;
    item = g.access(kind, addr, size, value, 1);
    if (item.rec.hit || g.miss_of(addr[47:6]) != null ||
        g.state[g.gset_of(addr[47:6])][g.victim_of(g.gset_of(addr[47:6]))] == ST_PENDING) begin
      $display("BENCH FAIL case setup: 0x%012h is not a primary miss", addr);
      return null;
    end
    mask = 12'(1) << CLS_HIT;
    if (item.rec.writeback)
      mask[CLS_WRITEBACK] = 1;
    item.rec.hit = 1;
    item.rec.hit_way = 2'(way);
    item.rec.victim = 0;
    item.rec.writeback = 0;
    item.rec.stamp = g.take_stamp();
    item.lane = 0;
    item.pair = 0;
    item.gap = 0;
    item.note = "miss reported as a hit";
    g.close_pair();
    g.emit(item);
    g.retired[g.gset_of(addr[47:6])] = 1;
    intend_mask(g, item.rec.stamp, mask);
    return item;
  endfunction

  // A fill of a line that the shadow holds, into the line's own way, with the data the
  // emulated cache holds. Its way is not PENDING, so only FILL is raised.
  function automatic cmc_item refill(cmc_cache g, bit [41:0] line, int gap);
    cmc_item item;
    int gset, way;
    gset = g.gset_of(line);
    way = g.hit_way(line);
    item = new();
    item.is_line = 1;
    item.line_kind = 0;
    item.line = line;
    item.way = 2'(way);
    item.line_data = g.data[gset][way];
    item.stamp = g.take_stamp();
    item.gap = gap;
    item.note = "fill of a line the shadow holds";
    g.emit(item);
    g.intend(item.stamp, CLS_FILL);
    return item;
  endfunction

  // Every way of a set read back: hits with their state and data
  function automatic void load_ways(cmc_cache g, int bank, int set, int offset = 0);
    for (int w = 0; w < 4; w++)
      if (g.valid_way(set * 4 + bank, w))
        must(g.put_access(KIND_LOAD, byte_addr(line_in(g, bank, set, w), offset), 3, 0, w % 2, w % 2 == 0, 0),
             "load a way");
    g.close_pair();
  endfunction

  // A load hit of B reported as a miss into B's way, then the fill that such a cache
  // sends. The park and the fill must leave ways A, C and D as they were.
  function automatic void case_hit_miss_then_fill(cmc_cache g, int bank, int set, int other_set, int spacing);
    bit [41:0] b, e;
    g.warm_set(bank, set, 34'h141, 34'h142, 34'h143, 34'h144);
    g.warm_set(bank, other_set, 34'h141, 34'h142, 34'h143, 34'h144);
    g.close_pair();
    b = line_in(g, bank, set, 1);
    void'(hit_reported_miss(g, KIND_LOAD, byte_addr(b, 8)));
    for (int i = 0; i < spacing; i++)
      must(g.put_access(KIND_LOAD, byte_addr(line_in(g, bank, other_set, i % 4), 32), 3, 0, 0, 0, 0),
           "record of the bank before the fill");
    void'(refill(g, b, 0));
    load_ways(g, bank, set, 8);
    load_ways(g, bank, set, 56);

    // The next miss of the set parks and writes a row built on the refilled one
    e = {34'h145, 6'(set), 2'(bank)};
    must(g.put_access(KIND_STORE, byte_addr(e, 32), 3, 0, 0, 0, 0), "store miss E");
    finish_line(g, e);
    load_ways(g, bank, set, 32);
  endfunction

  // Five hits reported as misses in one bank, with no fill: each leaves a parked row
  // behind. Later misses of the bank, one of them into a way that is still parked,
  // must fill correctly.
  function automatic void case_hit_miss_no_fill(cmc_cache g, int bank, int first_set, int cold_set);
    bit [41:0] line;
    bit [41:0] cold[4];
    for (int i = 0; i < 5; i++) begin
      g.warm_set(bank, first_set + i, 34'h151, 34'h152, 34'h153, 34'h154);
      g.close_pair();
      void'(hit_reported_miss(g, KIND_LOAD, byte_addr(line_in(g, bank, first_set + i, i % 4), 8 * i)));
    end
    foreach (cold[i]) begin
      cold[i] = {34'h155, 6'(cold_set + i), 2'(bank)};
      must(g.put_access(KIND_LOAD, byte_addr(cold[i], 16), 3, 0, 0, 0, 0), "miss of a cold set");
    end
    foreach (cold[i])
      finish_line(g, cold[i]);
    foreach (cold[i])
      must(g.put_access(KIND_LOAD, byte_addr(cold[i], 16), 3, 0, 0, 0, 0), "load of a cold set");

    // A miss into the way that the first reported miss left parked
    aim_victim(g, bank, first_set, 0);
    line = {34'h156, 6'(first_set), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(line, 8), 3, 0, 0, 0, 0), "miss into a parked way");
    finish_line(g, line);
    for (int i = 0; i < 5; i++)
      load_ways(g, bank, first_set + i, 16);
  endfunction

  // Five misses reported as hits in one bank, no fills. Later misses and fills of the
  // bank must still find room in the fill-row buffer.
  function automatic void case_miss_hit_no_fill(cmc_cache g, int bank, int first_set, int warm_set_first);
    bit [41:0] lines[4];
    for (int i = 0; i < 5; i++)
      void'(miss_reported_hit(g, (i == 3) ? KIND_STORE : KIND_LOAD,
                              byte_addr({34'h161 + 34'(i), 6'(first_set + i), 2'(bank)}, 8 * i), i % 4));
    for (int i = 0; i < 4; i++) begin
      g.warm_set(bank, warm_set_first + i, 34'h162, 34'h163, 34'h164, 34'h165);
      g.close_pair();
    end
    for (int i = 0; i < 4; i++) begin
      lines[i] = {34'h166, 6'(warm_set_first + i), 2'(bank)};
      must(g.put_access(KIND_LOAD, byte_addr(lines[i], 24), 3, 0, 0, 0, 0), "miss after the faults");
    end
    foreach (lines[i])
      finish_line(g, lines[i]);
    for (int i = 0; i < 4; i++)
      load_ways(g, bank, warm_set_first + i, 24);
  endfunction

  // Stores whose reported outcome differs from the shadow's, then loads and stores of
  // the same beat in the other ways of the set
  function automatic void case_store_outcomes(cmc_cache g, int bank, int set);
    bit [41:0] lines[4];
    bit [41:0] absent;
    cmc_item item;
    int empty;
    g.warm_set(bank, set, 34'h171, 34'h172, 34'h173, 34'h174);
    g.close_pair();
    foreach (lines[i])
      lines[i] = line_in(g, bank, set, i);

    // Hit reported in another way: the shadow merges into the way that holds the line
    item = g.put_access(KIND_STORE, byte_addr(lines[0], 20), 2, 0, 0, 0, 0);
    must(item, "store A");
    item.rec.hit_way = 2'd2;
    item.note = "store hit reported in another way";
    g.intend(item.rec.stamp, CLS_WAY);
    must(g.put_access(KIND_LOAD, byte_addr(lines[2], 16), 3, 0, 0, 0, 0), "load C, same beat");
    must(g.put_access(KIND_LOAD, byte_addr(lines[0], 16), 3, 0, 0, 0, 0), "load A, same beat");

    // Hit reported as a miss: the store is merged all the same
    void'(hit_reported_miss(g, KIND_STORE, byte_addr(lines[1], 24), 3));
    must(g.put_access(KIND_LOAD, byte_addr(lines[1], 24), 3, 0, 0, 0, 0), "load B, same beat");
    must(g.put_access(KIND_STORE, byte_addr(lines[3], 16), 3, 0, 0, 0, 0), "store D, same beat");
    must(g.put_access(KIND_LOAD, byte_addr(lines[1], 16), 3, 0, 0, 0, 0), "load B");
    must(g.put_access(KIND_LOAD, byte_addr(lines[3], 24), 3, 0, 0, 0, 0), "load D");
    load_ways(g, bank, set, 16);

    // Miss reported as a hit: nothing is merged, and the shadow's victim way turns PENDING
    empty = g.victim_of(set * 4 + bank);
    absent = {34'h175, 6'(set), 2'(bank)};
    void'(miss_reported_hit(g, KIND_STORE, byte_addr(absent, 16), (empty + 1) % 4));
    for (int i = 1; i < 4; i++) begin
      int w;
      w = (empty + i) % 4;
      must(g.put_access(KIND_LOAD, byte_addr(lines[w], 16), 3, 0, 0, 0, 0), "load, same beat");
      must(g.put_access(KIND_STORE, byte_addr(lines[w], 16 + 2 * i), 1, 0, 0, 0, 0), "store, same beat");
      must(g.put_access(KIND_LOAD, byte_addr(lines[w], 16), 3, 0, 0, 0, 0), "load after the store");
    end
    g.close_pair();
  endfunction

  // Each set of a bank gets its own line states and PLRU, and all are read back after
  // all were written, so that no set's state leaks into another's
  function automatic void case_every_set(cmc_cache g, int bank, bit [33:0] first_tag);
    for (int set = 0; set < 64; set++) begin
      g.warm_set(bank, set, first_tag, first_tag + 1, first_tag + 2, first_tag + 3);
      g.close_pair();
      must(g.put_access(KIND_STORE, byte_addr(line_in(g, bank, set, set % 4), 8 * (set % 8)), 3, 0, 0, 0, 0),
           "store, a dirty way");
      must(g.put_access(KIND_DOWNGRADE, byte_addr(line_in(g, bank, set, (set + 1) % 4)), 0, 0, 0, 0, 0),
           "downgrade, a shared way");
      aim_victim(g, bank, set, (set + 2) % 4);
    end
    for (int set = 0; set < 64; set++) begin
      bit [41:0] line;
      cmc_item item;
      int victim;
      victim = (set + 2) % 4;
      line = {first_tag + 4, 6'(set), 2'(bank)};
      item = g.put_access(KIND_LOAD, byte_addr(line, 0), 3, 0, 0, 0, 0);
      must(item, "miss of the read-back");
      expect_victim(item, victim, "miss of the read-back");
      finish_line(g, line);
      load_ways(g, bank, set, 8 * (set % 8));
    end
  endfunction

  // In-flight table lists with entries freed by HIT results

  // Missed loads of one bank, each issued alone, that stay outstanding
  function automatic void hold_misses(cmc_cache g, int bank, int first_set, int count, bit [33:0] t,
                                      ref bit [41:0] lines[$]);
    for (int i = 0; i < count; i++) begin
      lines.push_back({t + 34'(i % 4), 6'(first_set + i / 4), 2'(bank)});
      must(g.put_access(KIND_LOAD, byte_addr(lines[lines.size() - 1], 8 * (i % 8)), 3, 0, 0, 0, 0),
           "outstanding miss");
    end
  endfunction

  // Line L of set S: two hits reported as misses (their entries are freed by the
  // HIT results), an INVALIDATE, then a store miss that finds them and waits behind
  // them. A hit in another bank reported as a miss shares a transfer with the first,
  // so that two results with class HIT come back in one cycle.
  function automatic void killed_ahead(cmc_cache g, int bank, int set, int other_bank, bit [41:0] l);
    cmc_item item;
    // The pair comes late, so that the last outstanding miss issues alone
    item = hit_reported_miss(g, KIND_LOAD, byte_addr(line_in(g, other_bank, set, 2), 8), 3, 0, 1);
    must(item, "hit of another bank reported as a miss");
    item.gap = 8;
    must(hit_reported_miss(g, KIND_LOAD, byte_addr(l, 16), 3, 1, 0), "first hit of L reported as a miss");
    must(hit_reported_miss(g, KIND_LOAD, byte_addr(l, 32), 3, 0, 0), "second hit of L reported as a miss");
    must(g.put_access(KIND_INVALIDATE, byte_addr(l), 0, 0, 0, 0, 0), "invalidate L");
    must(g.put_access(KIND_STORE, byte_addr(l, 40), 3, 0, 0, 0, 0), "store miss of L behind them");
  endfunction

  // Miss M and a secondary store of M wait for their fill while hit K of another bank,
  // reported as a miss, is freed by its HIT result. The fill comes only after that, and
  // must still bring the store as a data operation, which the load of the stored beat
  // shows. The loads in between go to the set after K's.
  function automatic void list_across_free(cmc_cache g, bit [41:0] m, bit [41:0] k, int spacing);
    int k_bank, k_set;
    k_bank = int'(k[1:0]);
    k_set = int'(k[7:2]);
    g.close_pair();
    must(g.put_access(KIND_LOAD, byte_addr(m, 8), 3, 0, 0, 0, 0), "miss M");
    must(g.put_access(KIND_STORE, byte_addr(m, 40), 3, 0, 0, 0, 0), "secondary store of M");
    must(hit_reported_miss(g, KIND_LOAD, byte_addr(k, 16)), "hit K reported as a miss");
    for (int i = 0; i < spacing; i++)
      must(g.put_access(KIND_LOAD, byte_addr(line_in(g, k_bank, (k_set + 1) % 64, i % 4), 32), 3, 0, 0, 0, 0),
           "record before the fill of M");
    finish_line(g, m, 0);
    must(g.put_access(KIND_LOAD, byte_addr(m, 40), 3, 0, 0, 0, 0), "load of the stored beat");
    load_ways(g, int'(m[1:0]), int'(m[7:2]), 8);
  endfunction

  // A store of line Y (set 2) meets the buffered beat of a store to line X (set 1) with
  // the same tag and beat. The store of Y is the second record of its transfer, and a
  // fill of the bank keeps the macro busy in the slot between, so Y must wait for the
  // buffer to drain.
  function automatic void case_store_same_tag(cmc_cache g, int bank, int other_bank, int cold_set);
    bit [41:0] x, y, m, o;
    g.warm_set(bank, 1, 34'h1, 34'h2, 34'h3, 34'h4);
    g.warm_set(bank, 2, 34'h1, 34'h2, 34'h3, 34'h4);
    g.warm_set(other_bank, 0, 34'h1, 34'h2, 34'h3, 34'h4);
    g.close_pair();
    x = {34'h1, 6'd1, 2'(bank)};
    y = {34'h1, 6'd2, 2'(bank)};
    m = {34'h1D1, 6'(cold_set), 2'(bank)};
    must(g.put_access(KIND_LOAD, byte_addr(m, 8), 3, 0, 0, 0, 0), "miss M");
    for (int i = 0; i < 4; i++)
      must(g.put_access(KIND_LOAD, byte_addr(line_in(g, other_bank, 0, i), 0), 3, 0, 0, 0, 0), "other bank");
    must(g.put_access(KIND_STORE, byte_addr(x, 0), 3, 0, 0, 0, 0), "store X beat 0");
    must(g.put_line(m, 0), "fill M");
    o = line_in(g, other_bank, 0, 2);
    must(g.put_access(KIND_LOAD, byte_addr(o, 16), 3, 0, 0, 1, 0), "load of another bank");
    must(g.put_access(KIND_STORE, byte_addr(y, 4), 2, 0, 1, 0, 0), "store Y beat 0, second of the transfer");
    must(g.put_access(KIND_LOAD, byte_addr(x, 0), 3, 0, 0, 0, 0), "load X beat 0");
    must(g.put_access(KIND_LOAD, byte_addr(y, 0), 3, 0, 0, 0, 0), "load Y beat 0");
    must(g.put_access(KIND_LOAD, byte_addr(m, 8), 3, 0, 0, 0, 0), "load M");
    g.close_pair();
  endfunction

  // LOAD misses behind STORE misses

  function automatic void expect_outcome(cmc_item item, int victim, bit [3:0] state, string what);
    if (item != null && (item.rec.hit || item.rec.victim != 2'(victim) || item.rec.writeback || item.rec.state != state))
      $display("BENCH FAIL case setup: %s reports hit %0b victim %0d writeback %0b state %h, not a miss into way %0d with state %h",
               what, item.rec.hit, item.rec.victim, item.rec.writeback, item.rec.state, victim, state);
  endfunction

  // Store miss of X into the INVALID way 0 of its set, then a load of another beat of X
  // that misses behind it. The load's record comes 24 cycles late, after the fill, as the
  // emulated cache sends a missed load once its data has returned. With wrong_state the
  // load reports the clean state, which must raise STATE.
  function automatic void case_load_behind_store(cmc_cache g, int bank, int set, bit wrong_state,
                                                 output cmc_item load, output cmc_item fill);
    bit [41:0] x;
    cmc_item item;
    if (g.state[set * 4 + bank][0] != ST_INVALID || g.retired[set * 4 + bank])
      $display("BENCH FAIL case setup: way 0 of bank %0d set %0d is not INVALID", bank, set);
    g.close_pair();
    x = {34'h1F1, 6'(set), 2'(bank)};
    item = g.put_access(KIND_STORE, byte_addr(x, 0), 3, 0, 0, 0, 0);
    must(item, "store miss X");
    expect_outcome(item, 0, RS_MODIFIED, "store miss X");
    item = g.put_access(KIND_LOAD, byte_addr(x, 8), 3, 0, 0, 0, 24);
    must(item, "load miss X behind the store");
    expect_outcome(item, 0, RS_MODIFIED, "load miss X behind the store");
    if (item != null && item.rec.data != line_bytes(g.mem_line(x), 8, 8))
      $display("BENCH FAIL case setup: load miss X behind the store does not carry memory data");
    if (item != null && wrong_state) begin
      item.rec.state = RS_EXCLUSIVE;
      item.note = "load behind a store reported clean";
      g.intend(item.rec.stamp, CLS_STATE);
    end
    load = item;
    fill = g.put_line(x, 0);
    must(fill, "fill X");
    item = g.put_access(KIND_LOAD, byte_addr(x, 0), 3, 0, 0, 0, 0);
    must(item, "load hit X");
    if (item != null && (!item.rec.hit || item.rec.state != RS_MODIFIED))
      $display("BENCH FAIL case setup: load of X after the fill reports hit %0b state %h", item.rec.hit, item.rec.state);
    g.close_pair();
  endfunction

  // Load miss of X, a secondary store and a secondary load of X, in consecutive slots or
  // as one transfer of two records, then the fill and a load hit. Only the first load
  // completes clean.
  function automatic void case_load_store_load(cmc_cache g, int bank, int set, bit paired);
    bit [41:0] x;
    cmc_item item;
    int victim;
    g.close_pair();
    x = {34'h1F2, 6'(set), 2'(bank)};
    victim = g.victim_of(set * 4 + bank);
    item = g.put_access(KIND_LOAD, byte_addr(x, 24), 3, 0, 0, 0, 0);
    must(item, "load miss X");
    expect_outcome(item, victim, RS_EXCLUSIVE, "load miss X");
    item = g.put_access(KIND_STORE, byte_addr(x, 40), 2, 0, 0, paired, 0);
    must(item, "secondary store X");
    expect_outcome(item, victim, RS_MODIFIED, "secondary store X");
    item = g.put_access(KIND_LOAD, byte_addr(x, 40), 3, 0, paired ? 1 : 0, 0, 0);
    must(item, "secondary load X");
    expect_outcome(item, victim, RS_MODIFIED, "secondary load X");
    finish_line(g, x, 6);
    item = g.put_access(KIND_LOAD, byte_addr(x, 40), 3, 0, 0, 0, 0);
    must(item, "load hit X");
    if (item != null && (!item.rec.hit || item.rec.state != RS_MODIFIED))
      $display("BENCH FAIL case setup: load of X after the fill reports hit %0b state %h", item.rec.hit, item.rec.state);
    g.close_pair();
  endfunction

endpackage
