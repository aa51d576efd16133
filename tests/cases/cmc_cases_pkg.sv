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

endpackage
