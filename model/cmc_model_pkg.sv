// Transaction-level reference model of the checker
//
// The model takes the trace and line records in stamp order, exactly as the
// checker must apply them, and keeps its own shadow of tags, line state, PLRU,
// line data and the in-flight table. For every event it gives the mismatch
// classes, the log entry, the trigger summary and the counter updates.
`timescale 1ns / 1ps

package cmc_model_pkg;
  import cmc_pkg::*;

  localparam int LOG_DEPTH = 256;
  localparam int NUM_COUNTERS = 8;

  localparam int CNT_ACCESS = 0;
  localparam int CNT_HIT = 1;
  localparam int CNT_MISS = 2;
  localparam int CNT_FILL = 3;
  localparam int CNT_EVICT = 4;
  localparam int CNT_MISMATCH = 5;
  localparam int CNT_ECC_CORRECTED = 6;
  localparam int CNT_LOG_DROPPED = 7;

  // Resulting state codes {valid, dirty, state}
  localparam bit [3:0] RS_INVALID = 4'b0000;
  localparam bit [3:0] RS_SHARED = 4'b1001;
  localparam bit [3:0] RS_EXCLUSIVE = 4'b1010;
  localparam bit [3:0] RS_OWNED = 4'b1101;
  localparam bit [3:0] RS_MODIFIED = 4'b1110;

  // Trace record fields
  typedef struct packed {
    bit [48:0] reserved;
    bit [15:0] stamp;
    bit [3:0] state;
    bit writeback;
    bit [1:0] victim;
    bit [1:0] hit_way;
    bit hit;
    bit [63:0] data;
    bit [47:0] addr;
    bit [1:0] size;
    bit [2:0] kind;
  } trace_rec_t;

  // Address fields
  function automatic bit [1:0] bank_of(bit [41:0] line);
    return line[1:0];
  endfunction

  function automatic bit [5:0] set_of(bit [41:0] line);
    return line[7:2];
  endfunction

  function automatic bit [33:0] tag_of(bit [41:0] line);
    return line[41:8];
  endfunction

  function automatic bit [41:0] line_addr(bit [33:0] tag, bit [5:0] set, bit [1:0] bank);
    return {tag, set, bank};
  endfunction

  // Tree PLRU
  function automatic bit [1:0] plru_victim(bit [2:0] tree);
    if (!tree[0])
      return tree[1] ? 2'd1 : 2'd0;
    return tree[2] ? 2'd3 : 2'd2;
  endfunction

  function automatic bit [2:0] plru_touch(bit [2:0] tree, bit [1:0] way);
    bit [2:0] next;
    next = tree;
    case (way)
      2'd0: begin next[0] = 1'b1; next[1] = 1'b1; end
      2'd1: begin next[0] = 1'b1; next[1] = 1'b0; end
      2'd2: begin next[0] = 1'b0; next[2] = 1'b1; end
      default: begin next[0] = 1'b0; next[2] = 1'b0; end
    endcase
    return next;
  endfunction

  // Trigger summary bit of each class
  function automatic bit [7:0] summary_of(bit [11:0] mask);
    bit [7:0] sum;
    sum[0] = mask[CLS_HIT] | mask[CLS_WAY];
    sum[1] = mask[CLS_VICTIM] | mask[CLS_WRITEBACK];
    sum[2] = mask[CLS_STATE];
    sum[3] = mask[CLS_LOAD_DATA];
    sum[4] = mask[CLS_EVICT] | mask[CLS_FILL];
    sum[5] = mask[CLS_MALFORMED];
    sum[6] = mask[CLS_ECC];
    sum[7] = mask[CLS_STAMP] | mask[CLS_OVERFLOW];
    return sum;
  endfunction

  function automatic string class_names(bit [11:0] mask);
    string names[12] = '{"HIT", "WAY", "VICTIM", "WRITEBACK", "STATE", "LOAD_DATA",
                         "EVICT", "FILL", "MALFORMED", "ECC", "STAMP", "OVERFLOW"};
    string text;
    text = "";
    for (int k = 0; k < 12; k++)
      if (mask[k])
        text = (text == "") ? names[k] : {text, "+", names[k]};
    return (text == "") ? "none" : text;
  endfunction

  function automatic bit [63:0] log_entry(bit [15:0] stamp, bit [11:0] mask, bit [1:0] source,
                                          bit [41:0] line);
    return {line[31:0], line[1:0], source, mask, stamp};
  endfunction

  // Malformed record rules
  function automatic bit is_malformed(trace_rec_t rec);
    int bytes;
    if (rec.kind > 3 || rec.reserved != 0)
      return 1;
    if (rec.kind <= 1) begin
      bytes = 1 << rec.size;
      if ((rec.addr & 48'(bytes - 1)) != 0)
        return 1;
      if (bytes < 8 && (rec.data >> (8 * bytes)) != 0)
        return 1;
    end else begin
      if (rec.size != 0 || rec.data != 0 || rec.addr[5:0] != 0 || rec.victim != 0)
        return 1;
    end
    if (rec.hit && rec.victim != 0)
      return 1;
    if (!rec.hit && rec.hit_way != 0)
      return 1;
    if (rec.state[1:0] == ST_PENDING)
      return 1;
    if (rec.state[3] && rec.state[1:0] == ST_INVALID)
      return 1;
    if (!rec.state[3] && (rec.state[1:0] != ST_INVALID || rec.state[2]))
      return 1;
    return 0;
  endfunction

  // Byte access within a 64-byte line
  function automatic bit [63:0] line_bytes(bit [511:0] line, int offset, int bytes);
    bit [63:0] value;
    value = 0;
    for (int i = 0; i < bytes; i++)
      value[8*i +: 8] = line[8*(offset + i) +: 8];
    return value;
  endfunction

  function automatic bit [511:0] line_merge(bit [511:0] line, int offset, int bytes, bit [63:0] value);
    for (int i = 0; i < bytes; i++)
      line[8*(offset + i) +: 8] = value[8*i +: 8];
    return line;
  endfunction

  // Own random generator, so that a seed gives the same traffic on every simulator
  class cmc_random;
    bit [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = {32'(seed), 32'(stream)} ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit <= 1)
        return 0;
      return 32'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(32'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < 32'(percent);
    endfunction

    function bit [511:0] line_value();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // One record, as generated and as taken by the bench
  class cmc_item;
    bit is_line;
    trace_rec_t rec;
    bit line_kind;
    bit [41:0] line;
    bit [1:0] way;
    bit [15:0] stamp;
    bit [511:0] line_data;

    // presentation
    int lane;
    bit pair;
    int gap;

    int seq;
    longint accept_edge = -1;
    string note;

    function bit [15:0] get_stamp();
      return is_line ? stamp : rec.stamp;
    endfunction

    function bit [41:0] get_line();
      return is_line ? line : rec.addr[47:6];
    endfunction

    function string describe();
      string text;
      if (is_line)
        text = $sformatf("%s stamp %0d line 0x%011h way %0d", line_kind ? "evict" : "fill",
                         stamp, line, way);
      else
        text = $sformatf("lane %0d kind %0d stamp %0d addr 0x%012h hit %0d way %0d victim %0d wb %0d state %h",
                         lane, rec.kind, rec.stamp, rec.addr, rec.hit, rec.hit_way, rec.victim,
                         rec.writeback, rec.state);
      if (note != "")
        text = {text, " (", note, ")"};
      return text;
    endfunction
  endclass

  // One mismatch as the checker must report it
  class cmc_mismatch;
    bit [63:0] entry;
    bit [11:0] mask;
    bit [15:0] alt_stamp;
    bit loose;
    bit logged;
    cmc_item item;

    function bit [7:0] summary();
      return summary_of(mask);
    endfunction

    function bit agrees(bit [63:0] seen);
      if (loose)
        return seen[27:16] == mask && (seen[15:0] == entry[15:0] || seen[15:0] == alt_stamp);
      return seen == entry;
    endfunction

    function string describe();
      return $sformatf("stamp %0d src %0d bank %0d addr[37:6] 0x%08h classes %s",
                       entry[15:0], entry[29:28], entry[31:30], entry[63:32], class_names(mask));
    endfunction
  endclass

  // Waiting access of the in-flight table
  typedef struct {
    bit [41:0] line;
    bit [1:0] way;
    bit [2:0] kind;
    int offset;
    int bytes;
    bit [63:0] data;
    bit [15:0] stamp;
    bit killed;
  } flight_t;

  class cmc_checker_model;
    // Shadow
    bit [33:0] tag[4][64][4];
    int flips[4][64][4];
    bit [1:0] state[4][64][4];
    bit dirty[4][64][4];
    bit [2:0] plru[4][64];
    bit [511:0] data[4][64][4];
    bit unknown[4][64];

    flight_t flight[$];

    // The entry of a reported miss whose result shows HIT stays in the table until
    // that result returns, six edges after its issue. Records carry no cycles, so a
    // directed case that sends later accesses of the line inside that window sets
    // keep_killed and calls free_killed once the results have returned.
    bit keep_killed;

    // Registers
    bit check_en;
    bit stop_en;
    bit log_en;
    bit stop;
    bit synced;
    bit [15:0] next_stamp;
    int log_count;
    longint count[NUM_COUNTERS];
    bit inject_armed;
    bit [1:0] inject_way;
    bit inject_a_en;
    bit inject_b_en;
    bit [5:0] inject_a;
    bit [5:0] inject_b;
    int depth = IN_FLIGHT_DEPTH;

    // Output
    cmc_mismatch found[$];
    cmc_mismatch to_log[$];
    int ecc_double_seen;

    function new();
      reset();
    endfunction

    // Core reset
    function void reset();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 64; s++) begin
          plru[b][s] = 0;
          unknown[b][s] = 0;
          for (int w = 0; w < 4; w++) begin
            state[b][s][w] = ST_INVALID;
            dirty[b][s][w] = 0;
          end
        end
      flight.delete();
      check_en = 0;
      stop_en = 0;
      log_en = 0;
      stop = 0;
      synced = 0;
      log_count = 0;
      foreach (count[i])
        count[i] = 0;
      inject_armed = 0;
      found.delete();
      to_log.delete();
    endfunction

    function void write_ctrl(bit [31:0] value);
      if (value[0] && !check_en)
        synced = 0;
      if (!value[0])
        flight.delete();
      check_en = value[0];
      stop_en = value[1];
      log_en = value[2];
    endfunction

    function void arm_inject(bit [31:0] value);
      inject_a = value[5:0];
      inject_a_en = value[6];
      inject_b = value[13:8];
      inject_b_en = value[14];
      inject_way = value[17:16];
      inject_armed = value[31];
    endfunction

    function void free_killed();
      flight_t keep[$];
      foreach (flight[i])
        if (!flight[i].killed)
          keep.push_back(flight[i]);
      flight = keep;
    endfunction

    function void pop_log();
      if (log_count > 0)
        log_count--;
    endfunction

    function bit valid_line(int b, int s, int w);
      return state[b][s][w] == ST_SHARED || state[b][s][w] == ST_EXCLUSIVE;
    endfunction

    function bit [3:0] line_code(int b, int s, int w);
      return {valid_line(b, s, w), dirty[b][s][w], state[b][s][w]};
    endfunction

    // Tag row read: 0 clean, 1 corrected, 2 double error
    function int read_row(int b, int s);
      int worst;
      worst = 0;
      for (int w = 0; w < 4; w++) begin
        if (flips[b][s][w] >= 2)
          worst = 2;
        else if (flips[b][s][w] == 1 && worst == 0)
          worst = 1;
      end
      if (worst == 1)
        count[CNT_ECC_CORRECTED]++;
      if (worst == 2) begin
        unknown[b][s] = 1;
        ecc_double_seen++;
      end
      return worst;
    endfunction

    function void report(cmc_item item, bit [11:0] mask, bit [15:0] stamp, bit [1:0] source,
                         bit [41:0] line, bit loose = 0, bit [15:0] alt_stamp = 0);
      cmc_mismatch m;
      m = new();
      m.entry = log_entry(stamp, mask, source, line);
      m.mask = mask;
      m.loose = loose;
      m.alt_stamp = alt_stamp;
      m.item = item;
      count[CNT_MISMATCH]++;
      if (stop_en)
        stop = 1;
      if (log_en) begin
        if (log_count >= LOG_DEPTH) begin
          count[CNT_LOG_DROPPED]++;
        end else begin
          log_count++;
          m.logged = 1;
          to_log.push_back(m);
        end
      end
      found.push_back(m);
    endfunction

    // Apply one record in stamp order
    function void apply(cmc_item item);
      bit [15:0] stamp;
      if (!check_en)
        return;
      stamp = item.get_stamp();
      if (!synced) begin
        synced = 1;
        next_stamp = stamp;

        // A fill can be first in stamp order only if the emulated cache was not empty at
        // check_en. The checker holds it for a trace record, and the bench sends none for
        // 256 cycles, so it is taken as a stamp fault.
        if (item.is_line && !item.line_kind)
          report(item, 12'(1) << CLS_STAMP, stamp, SRC_LINE, item.line, 1, stamp);
      end
      if (stamp != next_stamp)
        report(item, 12'(1) << CLS_STAMP, next_stamp, item.is_line ? SRC_LINE : 2'(item.lane),
               item.get_line(), 1, stamp);
      next_stamp = stamp + 16'd1;
      if (item.is_line) begin
        if (item.line_kind)
          apply_evict(item);
        else
          apply_fill(item);
      end else begin
        apply_access(item);
      end
    endfunction

    function void apply_access(cmc_item item);
      trace_rec_t rec;
      bit [41:0] line;
      int b, s, w, offset, bytes, hit_way, victim, ecc, entry_index;
      bit [33:0] t;
      bit hit, secondary, overflow, predicted_wb, take_entry;
      bit [3:0] predicted_state;
      bit [11:0] mask;
      bit [1:0] source;
      flight_t entry;

      rec = item.rec;
      line = rec.addr[47:6];
      source = 2'(item.lane);
      if (is_malformed(rec)) begin
        report(item, 12'(1) << CLS_MALFORMED, rec.stamp, source, line);
        return;
      end
      count[CNT_ACCESS]++;

      b = bank_of(line);
      s = set_of(line);
      t = tag_of(line);
      offset = rec.addr[5:0];
      bytes = 1 << rec.size;
      mask = 0;
      ecc = read_row(b, s);

      hit = 0;
      hit_way = 0;
      for (int i = 0; i < 4; i++)
        if (!hit && valid_line(b, s, i) && tag[b][s][i] == t) begin
          hit = 1;
          hit_way = i;
        end

      // In-flight search
      entry_index = -1;
      foreach (flight[i])
        if (entry_index < 0 && flight[i].line == line)
          entry_index = i;
      secondary = !hit && entry_index >= 0;
      take_entry = (rec.kind == KIND_LOAD || rec.kind == KIND_STORE) && !rec.hit;
      overflow = take_entry && flight.size() >= depth;

      victim = 0;
      predicted_wb = 0;
      predicted_state = RS_INVALID;
      if (rec.kind == KIND_LOAD || rec.kind == KIND_STORE) begin
        if (hit) begin
          count[CNT_HIT]++;
          predicted_state = (rec.kind == KIND_STORE) ? RS_MODIFIED : line_code(b, s, hit_way);
          if (rec.kind == KIND_LOAD) begin
            if (line_bytes(data[b][s][hit_way], offset, bytes) != rec.data)
              mask[CLS_LOAD_DATA] = 1;
          end else begin
            data[b][s][hit_way] = line_merge(data[b][s][hit_way], offset, bytes, rec.data);
            dirty[b][s][hit_way] = 1;
            state[b][s][hit_way] = ST_EXCLUSIVE;
          end
          plru[b][s] = plru_touch(plru[b][s], 2'(hit_way));
        end else begin
          count[CNT_MISS]++;
          predicted_state = (rec.kind == KIND_STORE) ? RS_MODIFIED : RS_EXCLUSIVE;
          if (secondary) begin
            victim = flight[entry_index].way;

            // A PENDING way is dirty while a STORE of its line waits for the fill
            if (state[b][s][victim] == ST_PENDING) begin
              if (rec.kind == KIND_STORE)
                dirty[b][s][victim] = 1;
              else if (dirty[b][s][victim])
                predicted_state = RS_MODIFIED;
            end
          end else begin
            victim = -1;
            for (int i = 3; i >= 0; i--)
              if (state[b][s][i] == ST_INVALID)
                victim = i;
            if (victim < 0)
              victim = plru_victim(plru[b][s]);
            predicted_wb = valid_line(b, s, victim) && dirty[b][s][victim];
            plru[b][s] = plru_touch(plru[b][s], 2'(victim));
            state[b][s][victim] = ST_PENDING;
            dirty[b][s][victim] = rec.kind == KIND_STORE;
          end
        end
      end else begin
        if (hit) begin
          predicted_wb = dirty[b][s][hit_way];
          dirty[b][s][hit_way] = 0;
          if (rec.kind == KIND_DOWNGRADE) begin
            state[b][s][hit_way] = ST_SHARED;
            predicted_state = RS_SHARED;
          end else begin
            state[b][s][hit_way] = ST_INVALID;
            predicted_state = RS_INVALID;
          end
        end
      end

      // Outcome compare
      if (rec.hit != hit)
        mask[CLS_HIT] = 1;
      if (rec.hit && hit && rec.hit_way != 2'(hit_way))
        mask[CLS_WAY] = 1;
      if (!rec.hit && !hit && (rec.kind == KIND_LOAD || rec.kind == KIND_STORE) && rec.victim != 2'(victim))
        mask[CLS_VICTIM] = 1;
      if (rec.writeback != predicted_wb)
        mask[CLS_WRITEBACK] = 1;
      if (rec.state != predicted_state)
        mask[CLS_STATE] = 1;
      if (ecc == 2)
        mask = 12'(1) << CLS_ECC;

      // In-flight entry of a reported miss
      if (take_entry) begin
        if (overflow) begin
          // nothing to keep
        end else if ((!mask[CLS_HIT] || keep_killed) && ecc != 2) begin
          entry.killed = mask[CLS_HIT];
          entry.line = line;
          entry.way = (entry_index >= 0) ? flight[entry_index].way : rec.victim;
          entry.kind = rec.kind;
          entry.offset = offset;
          entry.bytes = bytes;
          entry.data = rec.data;
          entry.stamp = rec.stamp;
          flight.push_back(entry);
        end
      end

      // The bank's classes first, then the tracker's own OVERFLOW entry
      if (mask != 0)
        report(item, mask, rec.stamp, source, line);
      if (overflow)
        report(item, 12'(1) << CLS_OVERFLOW, rec.stamp, source, line);
    endfunction

    function void apply_fill(cmc_item item);
      bit [41:0] line;
      int b, s, w;
      bit [11:0] mask;
      flight_t waiting[$];
      flight_t keep[$];

      line = item.line;
      b = bank_of(line);
      s = set_of(line);
      w = item.way;
      mask = 0;
      if (state[b][s][w] != ST_PENDING)
        mask[CLS_FILL] = 1;

      // Row write
      tag[b][s][w] = tag_of(line);
      flips[b][s][w] = 0;
      // Bits above 40 flip nothing, and A equal to B flips one bit
      if (inject_armed) begin
        bit a_flips, b_flips;
        a_flips = inject_a_en && inject_a <= 40;
        b_flips = inject_b_en && inject_b <= 40 && !(a_flips && inject_a == inject_b);
        flips[b][s][inject_way] += int'(a_flips) + int'(b_flips);
        inject_armed = 0;
      end
      data[b][s][w] = item.line_data;
      state[b][s][w] = ST_EXCLUSIVE;
      dirty[b][s][w] = 0;
      count[CNT_FILL]++;

      foreach (flight[i])
        if (flight[i].line == line)
          waiting.push_back(flight[i]);
        else
          keep.push_back(flight[i]);
      flight = keep;

      // Oldest waiting access rides with the fill
      if (waiting.size() > 0) begin
        if (waiting[0].kind == KIND_STORE) begin
          data[b][s][w] = line_merge(data[b][s][w], waiting[0].offset, waiting[0].bytes, waiting[0].data);
          dirty[b][s][w] = 1;
        end else if (line_bytes(data[b][s][w], waiting[0].offset, waiting[0].bytes) != waiting[0].data) begin
          mask[CLS_LOAD_DATA] = 1;
        end
      end
      if (mask != 0)
        report(item, mask, item.stamp, SRC_LINE, line);

      // Data operations
      for (int i = 1; i < waiting.size(); i++) begin
        bit [11:0] op_mask;
        int ecc;
        op_mask = 0;
        ecc = read_row(b, s);
        if (waiting[i].kind == KIND_STORE) begin
          data[b][s][w] = line_merge(data[b][s][w], waiting[i].offset, waiting[i].bytes, waiting[i].data);
          dirty[b][s][w] = 1;
          state[b][s][w] = ST_EXCLUSIVE;
        end else if (line_bytes(data[b][s][w], waiting[i].offset, waiting[i].bytes) != waiting[i].data) begin
          op_mask[CLS_LOAD_DATA] = 1;
        end
        if (ecc == 2)
          op_mask = 12'(1) << CLS_ECC;
        if (op_mask != 0)
          report(item, op_mask, waiting[i].stamp, SRC_DATA, line);
      end
    endfunction

    function void apply_evict(cmc_item item);
      bit [41:0] line;
      int b, s, w, ecc;
      bit [11:0] mask;

      line = item.line;
      b = bank_of(line);
      s = set_of(line);
      w = item.way;
      mask = 0;
      ecc = read_row(b, s);
      if (state[b][s][w] != ST_PENDING || tag[b][s][w] != tag_of(line) || data[b][s][w] != item.line_data)
        mask[CLS_EVICT] = 1;
      if (ecc == 2)
        mask = 12'(1) << CLS_ECC;
      count[CNT_EVICT]++;
      if (mask != 0)
        report(item, mask, item.stamp, SRC_LINE, line);
    endfunction
  endclass

endpackage
