// Result merge at E8: triggers, log staging and the HIT-class stamps.
// Bank results arrive straight from the banks and go through one level of OR
// logic into the trigger register. Our own mismatches are delayed from E1 so
// that they meet the bank results of the same cycle.
module cmc_tracker_merge
  import cmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Bank results
  input  logic [3:0]  rsp_valid,
  input  logic [11:0] rsp_class [4],
  input  logic [15:0] rsp_stamp [4],
  input  logic [1:0]  rsp_src [4],
  input  logic [29:0] rsp_addr [4],

  // Own mismatch at E1
  input  logic        own_valid,
  input  logic [2:0]  own_class,
  input  logic [15:0] own_stamp,
  input  logic [1:0]  own_src,
  input  logic [31:0] own_addr,

  input  logic        stop_en,
  input  logic        stop_clear,
  output logic        trig_mismatch,
  output logic        trig_stop,
  output logic [7:0]  trig_summary,

  // Log staging, bank 0 to 3 then our own
  output logic [4:0]  stage_valid,
  output logic [63:0] stage_entry [5],

  output logic [3:0]  kill_valid,
  output logic [2:0]  evt_mismatch
);

  localparam int OWN_STAGES = 6;

  logic        delay_valid [OWN_STAGES];
  logic [2:0]  delay_class [OWN_STAGES];
  logic [15:0] delay_stamp [OWN_STAGES];
  logic [1:0]  delay_src [OWN_STAGES];
  logic [31:0] delay_addr [OWN_STAGES];

  logic [3:0]  bank_mismatch;
  logic [11:0] own_mask;
  logic [11:0] merged_class;
  logic        any_mismatch;

  // Own mismatch delay, E2 to E7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < OWN_STAGES; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= own_valid;
      for (int stage = 1; stage < OWN_STAGES; stage++) begin
        delay_valid[stage] <= delay_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_class[0] <= own_class;
    delay_stamp[0] <= own_stamp;
    delay_src[0] <= own_src;
    delay_addr[0] <= own_addr;
    for (int stage = 1; stage < OWN_STAGES; stage++) begin
      delay_class[stage] <= delay_class[stage - 1];
      delay_stamp[stage] <= delay_stamp[stage - 1];
      delay_src[stage] <= delay_src[stage - 1];
      delay_addr[stage] <= delay_addr[stage - 1];
    end
  end

  // Class masks of this cycle
  always_comb begin
    own_mask = 12'd0;
    own_mask[CLS_MALFORMED] = delay_class[OWN_STAGES - 1][0];
    own_mask[CLS_STAMP] = delay_class[OWN_STAGES - 1][1];
    own_mask[CLS_OVERFLOW] = delay_class[OWN_STAGES - 1][2];
    if (!delay_valid[OWN_STAGES - 1]) begin
      own_mask = 12'd0;
    end
  end

  always_comb begin
    merged_class = own_mask;
    for (int bank = 0; bank < 4; bank++) begin
      bank_mismatch[bank] = rsp_valid[bank] & (|rsp_class[bank]);
      merged_class = merged_class | ({12{rsp_valid[bank]}} & rsp_class[bank]);
    end
  end

  assign any_mismatch = |merged_class;

  // Trigger register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_mismatch <= 1'b0;
      trig_stop <= 1'b0;
      trig_summary <= 8'd0;
    end else begin
      trig_mismatch <= any_mismatch;
      trig_stop <= (stop_en & any_mismatch) | (trig_stop & ~stop_clear);
      trig_summary[0] <= merged_class[CLS_HIT] | merged_class[CLS_WAY];
      trig_summary[1] <= merged_class[CLS_VICTIM] | merged_class[CLS_WRITEBACK];
      trig_summary[2] <= merged_class[CLS_STATE];
      trig_summary[3] <= merged_class[CLS_LOAD_DATA];
      trig_summary[4] <= merged_class[CLS_EVICT] | merged_class[CLS_FILL];
      trig_summary[5] <= merged_class[CLS_MALFORMED];
      trig_summary[6] <= merged_class[CLS_ECC];
      trig_summary[7] <= merged_class[CLS_STAMP] | merged_class[CLS_OVERFLOW];
    end
  end

  // Log staging (E8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {delay_valid[OWN_STAGES - 1], bank_mismatch};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      stage_entry[bank] <= {rsp_addr[bank], 2'(bank), 2'(bank), rsp_src[bank], rsp_class[bank], rsp_stamp[bank]};
    end
    stage_entry[4] <= {delay_addr[OWN_STAGES - 1], delay_addr[OWN_STAGES - 1][1:0], delay_src[OWN_STAGES - 1], own_mask, delay_stamp[OWN_STAGES - 1]};
  end

  // Access results with class HIT free their in-flight entries
  for (genvar bank = 0; bank < 4; bank++) begin : g_kill
    assign kill_valid[bank] = stage_valid[bank] & stage_entry[bank][16 + CLS_HIT] & ~stage_entry[bank][29];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_mismatch <= 3'd0;
    end else begin
      evt_mismatch <= 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]) + 3'(stage_valid[4]);
    end
  end

endmodule
