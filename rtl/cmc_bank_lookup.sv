// Hit, victim choice and next line state of one bank operation
//
// This is the logic between the E4 registers and the compare register (E5). It finds
// the hit way among the valid ways, picks the victim of a primary miss (lowest INVALID
// way, else the PLRU victim), works out the line state and PLRU that the operation
// leaves, and compares the predicted outcome with the reported one. The state input
// comes through the bypass of the previous slot, so this is the bank's one-cycle loop.
module cmc_bank_lookup
  import cmc_pkg::*;
(
  input  logic        access,
  input  logic        data,
  input  logic        fill,
  input  logic        evict,
  input  logic [1:0]  kind,
  input  logic        secondary,
  input  logic        ride,
  input  logic [1:0]  way,
  input  logic        rep_hit,
  input  logic [1:0]  rep_way,
  input  logic [1:0]  rep_victim,
  input  logic        rep_wb,
  input  logic [3:0]  rep_state,
  input  logic [3:0]  match,
  input  logic [14:0] state,
  output logic [14:0] state_next,
  output logic        hit,
  output logic [1:0]  data_way,
  output logic        class_hit,
  output logic        class_way,
  output logic        class_victim,
  output logic        class_writeback,
  output logic        class_state,
  output logic        class_evict,
  output logic        class_fill
);

  logic [3:0][1:0] line;
  logic [3:0]      dirty;
  logic [3:0]      valid;
  logic [3:0]      invalid;
  logic [3:0]      pending;
  logic [2:0]      plru;

  for (genvar index = 0; index < 4; index++) begin : ways
    assign line[index] = state[3*index +: 2];
    assign dirty[index] = state[3*index + 2];
    assign valid[index] = line[index] == ST_SHARED || line[index] == ST_EXCLUSIVE;
    assign invalid[index] = line[index] == ST_INVALID;
    assign pending[index] = line[index] == ST_PENDING;
  end

  assign plru = state[14:12];

  // Hit and victim
  logic [3:0] hit_vector;
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic [1:0] plru_victim;
  logic [1:0] victim;

  assign hit_vector = match & valid;
  assign hit = |hit_vector;

  always_comb begin
    if (hit_vector[0]) begin
      hit_way = 2'd0;
    end
    else if (hit_vector[1]) begin
      hit_way = 2'd1;
    end
    else if (hit_vector[2]) begin
      hit_way = 2'd2;
    end
    else begin
      hit_way = 2'd3;
    end
  end

  always_comb begin
    if (invalid[0]) begin
      free_way = 2'd0;
    end
    else if (invalid[1]) begin
      free_way = 2'd1;
    end
    else if (invalid[2]) begin
      free_way = 2'd2;
    end
    else begin
      free_way = 2'd3;
    end
  end

  assign plru_victim = plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]};
  assign victim = |invalid ? free_way : plru_victim;

  // Kinds
  logic load;
  logic store;
  logic downgrade;
  logic invalidate;
  logic lookup;
  logic primary_miss;
  logic touch;
  logic [1:0] touch_way;

  assign load = kind == KIND_LOAD[1:0];
  assign store = kind == KIND_STORE[1:0];
  assign downgrade = kind == KIND_DOWNGRADE[1:0];
  assign invalidate = kind == KIND_INVALIDATE[1:0];
  assign lookup = access && (load || store);
  assign primary_miss = lookup && !hit && !secondary;
  assign touch = lookup && (hit || !secondary);
  assign touch_way = hit ? hit_way : victim;

  // PLRU touch points the tree away from the way
  logic [2:0] plru_next;

  always_comb begin
    plru_next = plru;
    if (touch) begin
      plru_next[0] = !touch_way[1];
      if (touch_way[1]) begin
        plru_next[2] = !touch_way[0];
      end
      else begin
        plru_next[1] = !touch_way[0];
      end
    end
  end

  // Line update
  // A PENDING way's dirty bit says that a STORE waits for its fill, so that a
  // LOAD that misses behind it is predicted dirty.
  logic       secondary_store;
  logic       update;
  logic [1:0] update_way;
  logic [2:0] update_line;

  assign secondary_store = access && !hit && secondary && store && pending[way];

  always_comb begin
    update = 1'b0;
    update_line = {1'b0, ST_INVALID};
    if (access && hit && store) begin
      update = 1'b1;
      update_line = {1'b1, ST_EXCLUSIVE};
    end
    else if (access && hit && downgrade) begin
      update = 1'b1;
      update_line = {1'b0, ST_SHARED};
    end
    else if (access && hit && invalidate) begin
      update = 1'b1;
      update_line = {1'b0, ST_INVALID};
    end
    else if (primary_miss) begin
      update = 1'b1;
      update_line = {store, ST_PENDING};
    end
    else if (secondary_store) begin
      update = 1'b1;
      update_line = {1'b1, ST_PENDING};
    end
    else if (data && store) begin
      update = 1'b1;
      update_line = {1'b1, ST_EXCLUSIVE};
    end
    else if (fill) begin
      update = 1'b1;
      update_line = {ride && store, ST_EXCLUSIVE};
    end
  end

  assign update_way = access && !secondary_store ? touch_way : way;

  // Write each way through a constant select. Yosys turns a variable part-select write
  // into a shift by a negative amount, and its Verilog writer prints that as a select
  // starting below bit 0, where Verilator then reads zero for the new line state.
  always_comb begin
    state_next = {plru_next, state[11:0]};
    for (int index = 0; index < 4; index++) begin
      if (update && update_way == 2'(index)) begin
        state_next[3*index +: 3] = update_line;
      end
    end
  end

  assign data_way = access ? hit_way : way;

  // Predicted outcome of an access
  logic [1:0] victim_predicted;
  logic       writeback_predicted;
  logic [3:0] state_predicted;

  assign victim_predicted = secondary ? way : victim;

  always_comb begin
    if (hit) begin
      writeback_predicted = (downgrade || invalidate) && dirty[hit_way];
    end
    else begin
      writeback_predicted = primary_miss && valid[victim] && dirty[victim];
    end
  end

  always_comb begin
    if (hit && load) begin
      state_predicted = {1'b1, dirty[hit_way], line[hit_way]};
    end
    else if (hit && downgrade) begin
      state_predicted = {2'b10, ST_SHARED};
    end
    else if (store) begin
      state_predicted = {2'b11, ST_EXCLUSIVE};
    end
    else if (load) begin
      state_predicted = {1'b1, secondary && pending[way] && dirty[way], ST_EXCLUSIVE};
    end
    else begin
      state_predicted = {2'b00, ST_INVALID};
    end
  end

  // Classes
  assign class_hit = access && hit != rep_hit;
  assign class_way = access && hit && rep_hit && hit_way != rep_way;
  assign class_victim = lookup && !hit && !rep_hit && victim_predicted != rep_victim;
  assign class_writeback = access && writeback_predicted != rep_wb;
  assign class_state = access && state_predicted != rep_state;
  assign class_evict = evict && !(pending[way] && match[way]);
  assign class_fill = fill && !pending[way];

endmodule
