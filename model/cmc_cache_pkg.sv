// Emulated L1 data cache: legal trace and line traffic, with a fault injector
//
// The cache behaves as the emulated core's cache must: one stamp counter over
// both channels, misses reserve a way and are followed by the eviction of a
// valid victim and then the fill, secondary misses wait on the same fill, at
// most IN_FLIGHT_DEPTH missed accesses are outstanding and no PENDING way is
// ever chosen as a victim. The injector corrupts chosen fields of chosen
// records, each fault provoking one mismatch class, and records the class it
// intends.
`timescale 1ns / 1ps

package cmc_cache_pkg;
  import cmc_pkg::*;
  import cmc_model_pkg::*;

  typedef enum int {
    FAULT_NONE,
    FAULT_HIT_AS_MISS,
    FAULT_MISS_AS_HIT,
    FAULT_WAY,
    FAULT_VICTIM,
    FAULT_WRITEBACK,
    FAULT_STATE,
    FAULT_LOAD_DATA,
    FAULT_EVICT_DATA,
    FAULT_EVICT_TAG,
    FAULT_EVICT_WAY,
    FAULT_FILL,
    FAULT_MALFORMED,
    FAULT_STAMP,
    FAULT_COUNT
  } fault_t;

  // Malformed conditions
  typedef enum int {
    BAD_KIND,
    BAD_RESERVED,
    BAD_ALIGN,
    BAD_DATA_ABOVE_SIZE,
    BAD_SNOOP_SIZE,
    BAD_SNOOP_DATA,
    BAD_SNOOP_OFFSET,
    BAD_SNOOP_VICTIM,
    BAD_HIT_VICTIM,
    BAD_MISS_WAY,
    BAD_STATE_PENDING,
    BAD_VALID_INVALID,
    BAD_INVALID_STATE,
    BAD_INVALID_DIRTY,
    BAD_COUNT
  } malformed_t;

  // A line waiting for its fill
  class cmc_miss;
    bit [41:0] line;
    int gset;
    bit [1:0] way;
    bit evict_due;
    bit [41:0] victim_line;
    bit [511:0] victim_data;
    longint born;
    bit hold;
    bit [2:0] kind[$];
    int offset[$];
    int bytes[$];
    bit [63:0] value[$];
    bit corrupt[$];
    bit [15:0] stamp[$];
  endclass

  // Intended mismatch, for the model's self-check
  typedef struct {
    bit [15:0] stamp;
    bit [11:0] mask;
  } intent_t;

  class cmc_cache;
    cmc_random rng;

    // Cache state, by global set addr[13:6]
    bit [33:0] tag[256][4];
    bit [1:0] state[256][4];
    bit dirty[256][4];
    bit [2:0] plru[256];
    bit [511:0] data[256][4];
    bit [511:0] memory[bit [41:0]];
    cmc_miss misses[$];
    bit retired[256];
    longint quarantine[bit [41:0]];

    bit [15:0] stamp;
    longint events;
    int seq;

    // Limits
    int max_waiting = IN_FLIGHT_DEPTH;
    int max_bank_misses = 4;
    int min_fill_delay = 6;

    // Traffic shape
    int bank_weight[4] = '{1, 1, 1, 1};
    int sets_used = 4;
    int set_base = 0;
    int tags_used = 6;
    int tag_base = 1;
    int load_pct = 50;
    int store_pct = 35;
    int downgrade_pct = 8;
    int line_pct = 35;
    int pair_pct = 50;
    int lane1_pct = 10;
    int trace_gap_pct = 20;
    int trace_gap_max = 3;
    int line_gap_pct = 30;
    int line_gap_max = 6;
    int stall_pct = 2;
    int stall_max = 40;
    int fault_pct = 0;
    bit fault_enable[FAULT_COUNT];

    // Output
    cmc_item out[$];
    intent_t intents[$];
    int fault_count[FAULT_COUNT];
    int malformed_count[BAD_COUNT];
    bit open_pair;
    cmc_item last_trace;

    function new(int unsigned seed);
      rng = new(seed, 32'h0CAC4E);
      stamp = 16'(rng.next());
      reset();
    endfunction

    // Emulated cache emptied, outstanding misses dropped
    function void reset();
      for (int g = 0; g < 256; g++) begin
        plru[g] = 0;
        retired[g] = 0;
        for (int w = 0; w < 4; w++) begin
          state[g][w] = ST_INVALID;
          dirty[g][w] = 0;
          tag[g][w] = 0;
        end
      end
      misses.delete();
      quarantine.delete();
      open_pair = 0;
    endfunction

    function bit [511:0] mem_line(bit [41:0] line);
      if (!memory.exists(line))
        memory[line] = rng.line_value();
      return memory[line];
    endfunction

    function int gset_of(bit [41:0] line);
      return int'(line[7:0]);
    endfunction

    function bit valid_way(int g, int w);
      return state[g][w] == ST_SHARED || state[g][w] == ST_EXCLUSIVE;
    endfunction

    function int hit_way(bit [41:0] line);
      int g;
      g = gset_of(line);
      for (int w = 0; w < 4; w++)
        if (valid_way(g, w) && tag[g][w] == tag_of(line))
          return w;
      return -1;
    endfunction

    function cmc_miss miss_of(bit [41:0] line);
      foreach (misses[i])
        if (misses[i].line == line)
          return misses[i];
      return null;
    endfunction

    function int waiting_total();
      int total;
      total = 0;
      foreach (misses[i])
        total += misses[i].kind.size();
      return total;
    endfunction

    function int bank_misses(int bank);
      int total;
      total = 0;
      foreach (misses[i])
        if (bank_of(misses[i].line) == 2'(bank))
          total++;
      return total;
    endfunction

    function int victim_of(int g);
      for (int w = 0; w < 4; w++)
        if (state[g][w] == ST_INVALID)
          return w;
      return plru_victim(plru[g]);
    endfunction

    function bit blocked(bit [41:0] line);
      cmc_miss pending;
      if (retired[gset_of(line)])
        return 1;
      if (quarantine.exists(line) && quarantine[line] > events)
        return 1;
      pending = miss_of(line);
      return pending != null && pending.hold;
    endfunction

    // Presentation of the next trace record
    function void place_trace(cmc_item item);
      if (open_pair) begin
        item.lane = 1;
        item.pair = 0;
        open_pair = 0;
      end else if (rng.chance(pair_pct)) begin
        item.lane = 0;
        item.pair = 1;
        open_pair = 1;
      end else begin
        item.lane = rng.chance(lane1_pct) ? 1 : 0;
        item.pair = 0;
      end
      item.gap = 0;
      if (rng.chance(trace_gap_pct))
        item.gap = rng.range(1, trace_gap_max);
      if (rng.chance(stall_pct))
        item.gap = rng.range(10, stall_max);
    endfunction

    function void place_line(cmc_item item);
      item.gap = 0;
      if (rng.chance(line_gap_pct))
        item.gap = rng.range(1, line_gap_max);
      if (rng.chance(stall_pct))
        item.gap = rng.range(10, stall_max);
    endfunction

    function void emit(cmc_item item);
      if (!item.is_line)
        last_trace = item;
      item.seq = seq++;
      out.push_back(item);
      events++;
    endfunction

    function bit [15:0] take_stamp();
      bit [15:0] value;
      value = stamp;
      stamp = stamp + 16'd1;
      return value;
    endfunction

    // Access outcome; the cache state changes unless dry
    function cmc_item access(bit [2:0] kind, bit [47:0] addr, bit [1:0] size, bit [63:0] value,
                             bit dry = 0);
      cmc_item item;
      cmc_miss pending;
      bit [41:0] line;
      int g, w, v, offset, bytes;
      trace_rec_t rec;

      line = addr[47:6];
      g = gset_of(line);
      offset = addr[5:0];
      bytes = 1 << size;
      w = hit_way(line);
      pending = miss_of(line);
      rec = '0;
      rec.kind = kind;
      rec.size = size;
      rec.addr = addr;

      if (kind == KIND_LOAD || kind == KIND_STORE) begin
        if (kind == KIND_STORE)
          rec.data = value;
        if (w >= 0) begin
          rec.hit = 1;
          rec.hit_way = 2'(w);
          if (kind == KIND_LOAD) begin
            rec.data = line_bytes(data[g][w], offset, bytes);
            rec.state = {1'b1, dirty[g][w], state[g][w]};
          end else begin
            rec.state = RS_MODIFIED;
          end
          if (!dry) begin
            plru[g] = plru_touch(plru[g], 2'(w));
            if (kind == KIND_STORE) begin
              data[g][w] = line_merge(data[g][w], offset, bytes, value);
              dirty[g][w] = 1;
              state[g][w] = ST_EXCLUSIVE;
            end
          end
        end else if (pending != null) begin
          if (!dry && waiting_total() >= max_waiting)
            return null;
          rec.victim = pending.way;
          rec.state = (kind == KIND_STORE || store_waits(pending)) ? RS_MODIFIED : RS_EXCLUSIVE;
          if (kind == KIND_LOAD)
            rec.data = pending_bytes(pending, offset, bytes);
          if (!dry)
            add_waiting(pending, kind, offset, bytes, rec.data);
        end else begin
          v = victim_of(g);
          if (!dry && (state[g][v] == ST_PENDING || waiting_total() >= max_waiting ||
                       bank_misses(bank_of(line)) >= max_bank_misses))
            return null;
          rec.victim = 2'(v);
          rec.writeback = valid_way(g, v) && dirty[g][v];
          rec.state = (kind == KIND_STORE) ? RS_MODIFIED : RS_EXCLUSIVE;
          if (kind == KIND_LOAD)
            rec.data = line_bytes(mem_line(line), offset, bytes);
          if (!dry) begin
            pending = new();
            pending.line = line;
            pending.gset = g;
            pending.way = 2'(v);
            pending.born = events;
            pending.evict_due = valid_way(g, v);
            pending.victim_line = {tag[g][v], 8'(g)};
            pending.victim_data = data[g][v];
            if (valid_way(g, v) && dirty[g][v])
              memory[pending.victim_line] = data[g][v];
            plru[g] = plru_touch(plru[g], 2'(v));
            state[g][v] = ST_PENDING;
            dirty[g][v] = 0;
            add_waiting(pending, kind, offset, bytes, rec.data);
            misses.push_back(pending);
          end
        end
      end else begin
        if (w >= 0) begin
          rec.hit = 1;
          rec.hit_way = 2'(w);
          rec.writeback = dirty[g][w];
          rec.state = (kind == KIND_DOWNGRADE) ? RS_SHARED : RS_INVALID;
          if (!dry) begin
            if (dirty[g][w])
              memory[line] = data[g][w];
            dirty[g][w] = 0;
            state[g][w] = (kind == KIND_DOWNGRADE) ? ST_SHARED : ST_INVALID;
          end
        end
      end

      item = new();
      item.is_line = 0;
      rec.stamp = dry ? 16'd0 : take_stamp();
      item.rec = rec;
      if (!dry) begin
        if (pending != null && (kind == KIND_LOAD || kind == KIND_STORE) && w < 0)
          pending.stamp.push_back(rec.stamp);
      end
      return item;
    endfunction

    // A LOAD that misses behind a waiting STORE of its line completes dirty
    function bit store_waits(cmc_miss pending);
      foreach (pending.kind[i])
        if (pending.kind[i] == KIND_STORE)
          return 1;
      return 0;
    endfunction

    function void add_waiting(cmc_miss pending, bit [2:0] kind, int offset, int bytes, bit [63:0] value);
      pending.kind.push_back(kind);
      pending.offset.push_back(offset);
      pending.bytes.push_back(bytes);
      pending.value.push_back(value);
      pending.corrupt.push_back(0);
    endfunction

    // Line bytes as they will be once the fill and the older waiting stores apply
    function bit [63:0] pending_bytes(cmc_miss pending, int offset, int bytes);
      bit [511:0] line;
      line = mem_line(pending.line);
      foreach (pending.kind[i])
        if (pending.kind[i] == KIND_STORE)
          line = line_merge(line, pending.offset[i], pending.bytes[i], pending.value[i]);
      return line_bytes(line, offset, bytes);
    endfunction

    // Next line record of a waiting miss: its eviction, then its fill
    function cmc_item line_event(cmc_miss pending);
      cmc_item item;
      int g, w;
      item = new();
      item.is_line = 1;
      item.way = pending.way;
      g = pending.gset;
      w = pending.way;
      if (pending.evict_due) begin
        item.line_kind = 1;
        item.line = pending.victim_line;
        item.line_data = pending.victim_data;
        pending.evict_due = 0;
      end else begin
        bit any_store;
        bit [511:0] line;
        item.line_kind = 0;
        item.line = pending.line;
        item.line_data = mem_line(pending.line);
        line = item.line_data;
        any_store = 0;
        foreach (pending.kind[i])
          if (pending.kind[i] == KIND_STORE) begin
            line = line_merge(line, pending.offset[i], pending.bytes[i], pending.value[i]);
            any_store = 1;
          end
        tag[g][w] = tag_of(pending.line);
        data[g][w] = line;
        state[g][w] = ST_EXCLUSIVE;
        dirty[g][w] = any_store;
        foreach (misses[i])
          if (misses[i] == pending) begin
            misses.delete(i);
            break;
          end
      end
      item.stamp = take_stamp();
      if (!item.line_kind)
        note_load_faults(pending, item.stamp);
      return item;
    endfunction

    // Loads with corrupted data show up when their fill applies
    function void note_load_faults(cmc_miss pending, bit [15:0] fill_stamp);
      intent_t intent;
      foreach (pending.corrupt[i])
        if (pending.corrupt[i]) begin
          intent.stamp = (i == 0) ? fill_stamp : pending.stamp[i];
          intent.mask = 12'(1) << CLS_LOAD_DATA;
          intents.push_back(intent);
        end
    endfunction

    function void intend(bit [15:0] stamp, int cls);
      intent_t intent;
      intent.stamp = stamp;
      intent.mask = 12'(1) << cls;
      intents.push_back(intent);
    endfunction

    // Emit helpers for directed sequences
    function cmc_item put_access(bit [2:0] kind, bit [47:0] addr, bit [1:0] size = 3,
                                 bit [63:0] value = 0, int lane = -1, bit pair = 0, int gap = -1);
      cmc_item item;
      if (kind == KIND_STORE && value == 0)
        value = rng.next();
      if (kind == KIND_STORE && size < 3)
        value = value & ((64'd1 << (8 << size)) - 1);
      item = access(kind, addr, size, value);
      if (item == null)
        return null;
      if (lane < 0 || open_pair) begin
        place_trace(item);
      end else begin
        item.lane = lane;
        item.pair = (lane == 0) && pair;
        item.gap = 0;
        open_pair = item.pair;
      end
      if (gap >= 0)
        item.gap = gap;
      emit(item);
      return item;
    endfunction

    function cmc_item put_line(bit [41:0] line, int gap = -1);
      cmc_miss pending;
      cmc_item item;
      pending = miss_of(line);
      if (pending == null)
        return null;
      item = line_event(pending);
      place_line(item);
      if (gap >= 0)
        item.gap = gap;
      emit(item);
      return item;
    endfunction

    // Sends every outstanding eviction and fill
    function void complete_all(int gap = -1);
      while (misses.size() > 0)
        void'(put_line(misses[0].line, gap));
    endfunction

    // Loads every way of a set with the given tags, ways 0 to 3 in order
    function void warm_set(int bank, int set, bit [33:0] t0, bit [33:0] t1, bit [33:0] t2, bit [33:0] t3);
      bit [33:0] tags[4];
      tags = '{t0, t1, t2, t3};
      foreach (tags[i]) begin
        if (hit_way({tags[i], 6'(set), 2'(bank)}) >= 0)
          continue;
        if (put_access(KIND_LOAD, addr_of(bank, set, tags[i])) == null) begin
          complete_all();
          void'(put_access(KIND_LOAD, addr_of(bank, set, tags[i])));
        end
      end
      complete_all();
    endfunction

    // Wrong load data; the mismatch shows at the hit or when the fill applies
    function void corrupt_load(cmc_item item);
      cmc_miss pending;
      int bit_index;
      bit_index = int'(rng.below(32'(8 << item.rec.size)));
      item.rec.data[bit_index] = !item.rec.data[bit_index];
      item.note = "FAULT_LOAD_DATA";
      fault_count[FAULT_LOAD_DATA]++;
      if (item.rec.hit) begin
        intend(item.rec.stamp, CLS_LOAD_DATA);
      end else begin
        pending = miss_of(item.rec.addr[47:6]);
        foreach (pending.stamp[i])
          if (pending.stamp[i] == item.rec.stamp)
            pending.corrupt[i] = 1;
      end
    endfunction

    // Reported state changed to another legal code
    function void corrupt_state(cmc_item item);
      item.rec.state = (item.rec.state == RS_SHARED) ? RS_EXCLUSIVE : RS_SHARED;
      item.note = "FAULT_STATE";
      fault_count[FAULT_STATE]++;
      intend(item.rec.stamp, CLS_STATE);
    endfunction

    // A fill of a new line into a chosen way that is not PENDING; the set is not used again
    function cmc_item fill_into(int bank, int set, int way, bit [33:0] t, int gap = 0);
      cmc_item item;
      item = new();
      item.is_line = 1;
      item.line_kind = 0;
      item.line = {t, 6'(set), 2'(bank)};
      item.way = 2'(way);
      item.line_data = rng.line_value();
      item.stamp = take_stamp();
      item.note = "FAULT_FILL";
      item.gap = gap;
      retired[gset_of(item.line)] = 1;
      fault_count[FAULT_FILL]++;
      intend(item.stamp, CLS_FILL);
      emit(item);
      return item;
    endfunction

    // Closes a pair left open at the end of a sequence
    function void close_pair();
      if (last_trace != null && last_trace.lane == 0 && last_trace.pair)
        last_trace.pair = 0;
      open_pair = 0;
    endfunction

    function bit [47:0] addr_of(int bank, int set, bit [33:0] t, int offset = 0);
      return {t, 6'(set), 2'(bank), 6'(offset)};
    endfunction

    function int pick_bank();
      int total, pick;
      total = 0;
      foreach (bank_weight[i])
        total += bank_weight[i];
      pick = int'(rng.below(32'(total)));
      foreach (bank_weight[i]) begin
        if (pick < bank_weight[i])
          return i;
        pick -= bank_weight[i];
      end
      return 0;
    endfunction

    // Random legal access, with an optional fault
    function bit random_access();
      int bank, set, kind_pick, size, offset;
      bit [2:0] kind;
      bit [33:0] t;
      bit [47:0] addr;
      bit [63:0] value;
      cmc_item item;

      bank = pick_bank();
      set = set_base + int'(rng.below(32'(sets_used)));
      t = 34'(tag_base + int'(rng.below(32'(tags_used))));
      addr = addr_of(bank, set, t);
      if (blocked(addr[47:6]))
        return 0;
      kind_pick = int'(rng.below(100));
      if (kind_pick < load_pct)
        kind = KIND_LOAD;
      else if (kind_pick < load_pct + store_pct)
        kind = KIND_STORE;
      else if (kind_pick < load_pct + store_pct + downgrade_pct)
        kind = KIND_DOWNGRADE;
      else
        kind = KIND_INVALIDATE;
      size = 0;
      offset = 0;
      value = 0;
      if (kind == KIND_LOAD || kind == KIND_STORE) begin
        size = int'(rng.below(4));
        offset = int'(rng.below(32'(64 >> size))) << size;
        value = rng.next();
        if (size < 3)
          value = value & ((64'd1 << (8 << size)) - 1);
      end
      addr[5:0] = 6'(offset);

      if (fault_pct > 0 && rng.chance(fault_pct) && try_fault(kind, addr, 2'(size), value))
        return 1;

      item = access(kind, addr, 2'(size), value);
      if (item == null)
        return 0;
      place_trace(item);
      emit(item);
      return 1;
    endfunction

    function bit random_line();
      cmc_miss ready[$];
      cmc_item item;
      foreach (misses[i])
        if (events - misses[i].born >= min_fill_delay)
          ready.push_back(misses[i]);
      if (ready.size() == 0)
        return 0;
      item = line_event(ready[rng.below(32'(ready.size()))]);
      if (fault_pct > 0 && rng.chance(fault_pct))
        corrupt_line(item);
      place_line(item);
      emit(item);
      return 1;
    endfunction

    // One step of random traffic
    function void step();
      if (misses.size() > 0 && rng.chance(line_pct) && random_line())
        return;
      for (int attempt = 0; attempt < 8; attempt++)
        if (random_access())
          return;
      if (random_line())
        return;
      if (misses.size() > 0)
        void'(put_line(misses[0].line));
    endfunction

    // Fault injection
    function bit fault_allowed(fault_t fault);
      return fault_enable[fault];
    endfunction

    function bit try_fault(bit [2:0] kind, bit [47:0] addr, bit [1:0] size, bit [63:0] value);
      fault_t fault;
      cmc_item item;
      cmc_miss pending;
      bit [41:0] line;
      int w, pick;
      bit primary;

      fault = fault_t'(rng.range(1, FAULT_COUNT - 1));
      if (!fault_allowed(fault))
        return 0;
      line = addr[47:6];

      // Faults of a miss look for a line of the pool that misses in the same set
      if (fault == FAULT_MISS_AS_HIT || fault == FAULT_VICTIM) begin
        if (kind != KIND_LOAD && kind != KIND_STORE)
          kind = KIND_LOAD;
        for (int t = 0; t < tags_used && hit_way(line) >= 0; t++)
          if (!blocked({34'(tag_base + t), line[7:0]}))
            line = {34'(tag_base + t), line[7:0]};
        addr[47:6] = line;
      end
      w = hit_way(line);
      pending = miss_of(line);
      primary = (w < 0) && (pending == null);

      case (fault)
        FAULT_HIT_AS_MISS: begin
          if (w < 0 || !(kind == KIND_LOAD || kind == KIND_STORE) || waiting_total() >= max_waiting - 1)
            return 0;
          item = access(kind, addr, size, value);
          item.rec.hit = 0;
          item.rec.hit_way = 0;
          item.rec.victim = 2'(rng.below(4));
          quarantine[line] = events + 48;
          intend(item.rec.stamp, CLS_HIT);
        end
        FAULT_MISS_AS_HIT: begin
          if (!primary || kind != KIND_LOAD)
            return 0;
          item = access(kind, addr, size, value);
          if (item == null)
            return 0;
          item.rec.hit = 1;
          item.rec.hit_way = 2'(rng.below(4));
          item.rec.victim = 0;
          miss_of(line).hold = 1;
          intend(item.rec.stamp, CLS_HIT);
        end
        FAULT_WAY: begin
          if (w < 0)
            return 0;
          item = access(kind, addr, size, value);
          item.rec.hit_way = item.rec.hit_way ^ 2'(rng.range(1, 3));
          intend(item.rec.stamp, CLS_WAY);
        end
        FAULT_VICTIM: begin
          if (w >= 0 || !(kind == KIND_LOAD || kind == KIND_STORE))
            return 0;
          item = access(kind, addr, size, value);
          if (item == null)
            return 0;
          item.rec.victim = item.rec.victim ^ 2'(rng.range(1, 3));
          if (primary)
            miss_of(line).hold = 1;
          intend(item.rec.stamp, CLS_VICTIM);
        end
        FAULT_WRITEBACK: begin
          item = access(kind, addr, size, value);
          if (item == null)
            return 0;
          item.rec.writeback = !item.rec.writeback;
          intend(item.rec.stamp, CLS_WRITEBACK);
        end
        FAULT_STATE: begin
          bit [3:0] codes[5] = '{RS_INVALID, RS_SHARED, RS_EXCLUSIVE, RS_OWNED, RS_MODIFIED};
          bit [3:0] code;
          item = access(kind, addr, size, value);
          if (item == null)
            return 0;
          do
            code = codes[rng.below(5)];
          while (code == item.rec.state);
          item.rec.state = code;
          intend(item.rec.stamp, CLS_STATE);
        end
        FAULT_LOAD_DATA: begin
          int bit_index;
          if (kind != KIND_LOAD)
            return 0;
          item = access(kind, addr, size, value);
          if (item == null)
            return 0;
          bit_index = int'(rng.below(32'(8 << size)));
          item.rec.data[bit_index] = !item.rec.data[bit_index];
          if (w >= 0) begin
            intend(item.rec.stamp, CLS_LOAD_DATA);
          end else begin
            pending = miss_of(line);
            pending.corrupt[pending.corrupt.size() - 1] = 1;
          end
        end
        FAULT_MALFORMED: begin
          item = malformed_record(malformed_t'(rng.below(BAD_COUNT)), addr);
          if (item == null)
            return 0;
        end
        FAULT_STAMP: begin
          stamp = stamp + 16'd1;
          item = access(kind, addr, size, value);
          if (item == null) begin
            stamp = stamp - 16'd1;
            return 0;
          end
          intend(item.rec.stamp - 16'd1, CLS_STAMP);
        end
        FAULT_FILL: begin
          item = spurious_fill(addr[47:6]);
          if (item == null)
            return 0;
          place_line(item);
          emit(item);
          fault_count[fault]++;
          return 1;
        end
        default:
          return 0;
      endcase
      item.note = fault.name();
      fault_count[fault]++;
      place_trace(item);
      emit(item);
      return 1;
    endfunction

    // Line record faults: data, tag or way of an eviction
    function void corrupt_line(cmc_item item);
      int pick, bit_index;
      if (!item.line_kind)
        return;
      pick = int'(rng.below(3));
      if (pick == 0 && fault_allowed(FAULT_EVICT_DATA)) begin
        bit_index = int'(rng.below(512));
        item.line_data[bit_index] = !item.line_data[bit_index];
        item.note = "FAULT_EVICT_DATA";
        fault_count[FAULT_EVICT_DATA]++;
      end else if (pick == 1 && fault_allowed(FAULT_EVICT_TAG)) begin
        bit_index = 8 + int'(rng.below(34));
        item.line[bit_index] = !item.line[bit_index];
        item.note = "FAULT_EVICT_TAG";
        fault_count[FAULT_EVICT_TAG]++;
      end else if (pick == 2 && fault_allowed(FAULT_EVICT_WAY)) begin
        item.way = item.way ^ 2'(rng.range(1, 3));
        item.note = "FAULT_EVICT_WAY";
        fault_count[FAULT_EVICT_WAY]++;
      end else begin
        return;
      end
      intend(item.stamp, CLS_EVICT);
    endfunction

    // A fill into a way that holds a valid line; the set is not used again
    function cmc_item spurious_fill(bit [41:0] near);
      cmc_item item;
      int g, w;
      bit [41:0] line;
      g = gset_of(near);
      if (retired[g])
        return null;
      foreach (misses[i])
        if (misses[i].gset == g)
          return null;
      w = -1;
      for (int i = 0; i < 4; i++)
        if (w < 0 && valid_way(g, i))
          w = i;
      if (w < 0)
        return null;
      line = {34'h3_0000_0000 | 34'(rng.below(1000)), 8'(g)};
      item = new();
      item.is_line = 1;
      item.line_kind = 0;
      item.line = line;
      item.way = 2'(w);
      item.line_data = rng.line_value();
      item.stamp = take_stamp();
      item.note = "FAULT_FILL";
      retired[g] = 1;
      intend(item.stamp, CLS_FILL);
      return item;
    endfunction

    // A record that the emulated cache never applied, with one malformed field
    function cmc_item malformed_record(malformed_t bad, bit [47:0] near);
      cmc_item item;
      bit [2:0] kind;
      bit [1:0] size;
      bit [47:0] addr;
      addr = near;
      case (bad)
        BAD_SNOOP_SIZE, BAD_SNOOP_DATA, BAD_SNOOP_OFFSET, BAD_SNOOP_VICTIM:
          kind = rng.chance(50) ? KIND_DOWNGRADE : KIND_INVALIDATE;
        BAD_ALIGN, BAD_DATA_ABOVE_SIZE:
          kind = rng.chance(50) ? KIND_LOAD : KIND_STORE;
        default:
          kind = 3'(rng.below(4));
      endcase
      if (kind == KIND_DOWNGRADE || kind == KIND_INVALIDATE) begin
        size = 0;
        addr[5:0] = 0;
      end else begin
        size = (bad == BAD_ALIGN) ? 2'(rng.range(1, 3)) : ((bad == BAD_DATA_ABOVE_SIZE) ? 2'(rng.range(0, 2)) : 2'(rng.below(4)));
        addr[5:0] = 6'(int'(addr[5:0]) & ~((1 << size) - 1));
      end
      item = access(kind, addr, size, 0, 1);
      if (item == null)
        return null;
      item.rec.stamp = take_stamp();
      case (bad)
        BAD_KIND: item.rec.kind = 3'(rng.range(4, 7));
        BAD_RESERVED: item.rec.reserved[rng.below(49)] = 1'b1;
        BAD_ALIGN: item.rec.addr[0] = 1'b1;
        BAD_DATA_ABOVE_SIZE: item.rec.data[63 - int'(rng.below(32'(64 - (8 << size))))] = 1'b1;
        BAD_SNOOP_SIZE: item.rec.size = 2'(rng.range(1, 3));
        BAD_SNOOP_DATA: item.rec.data[rng.below(64)] = 1'b1;
        BAD_SNOOP_OFFSET: item.rec.addr[rng.below(6)] = 1'b1;
        BAD_SNOOP_VICTIM: begin
          item.rec.hit = 0;
          item.rec.hit_way = 0;
          item.rec.victim = 2'(rng.range(1, 3));
        end
        BAD_HIT_VICTIM: begin
          item.rec.hit = 1;
          item.rec.victim = 2'(rng.range(1, 3));
        end
        BAD_MISS_WAY: begin
          item.rec.hit = 0;
          item.rec.hit_way = 2'(rng.range(1, 3));
          item.rec.victim = 0;
        end
        BAD_STATE_PENDING: item.rec.state = {2'(rng.below(4)), ST_PENDING};
        BAD_VALID_INVALID: item.rec.state = {1'b1, 1'(rng.below(2)), ST_INVALID};
        BAD_INVALID_STATE: item.rec.state = {1'b0, 1'(rng.below(2)), 2'(rng.range(1, 2))};
        BAD_INVALID_DIRTY: item.rec.state = {1'b0, 1'b1, ST_INVALID};
        default: ;
      endcase
      item.note = $sformatf("malformed %s", bad.name());
      malformed_count[bad]++;
      intend(item.rec.stamp, CLS_MALFORMED);
      return item;
    endfunction
  endclass

endpackage
