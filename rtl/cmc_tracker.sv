// Tracker partition of the cache reference model checker.
// Trace records enter a four-slot queue and issue to the banks in stamp order
// together with the line records at the line buffer head. Bank results come
// back at E8, where they set the triggers and are written to the mismatch log.
module cmc_tracker
  import cmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Trace channel
  input  logic [1:0]   trace_valid,
  input  logic [383:0] trace_record,
  output logic         trace_ready,

  // Triggers
  output logic         trig_mismatch,
  output logic         trig_stop,
  output logic [7:0]   trig_summary,

  // Bank requests
  output logic         iss_valid0,
  output logic         iss_valid1,
  output logic         iss_valid2,
  output logic         iss_valid3,
  output bank_request_t iss_request0,
  output bank_request_t iss_request1,
  output bank_request_t iss_request2,
  output bank_request_t iss_request3,

  // Line buffer head
  output logic         iss_lev_take,
  output logic [1:0]   iss_lev_bank,
  output logic         iss_lev_drop,
  input  logic         lev_valid,
  input  logic         lev_kind,
  input  logic [47:6]  lev_addr,
  input  logic [1:0]   lev_way,
  input  logic [15:0]  lev_stamp,

  // Bank 0 result
  input  logic         rsp0_valid,
  input  logic [7:0]   rsp0_class,
  input  logic         rsp0_ecc,
  input  logic [15:0]  rsp0_stamp,
  input  logic [1:0]   rsp0_src,
  input  logic [29:0]  rsp0_addr,

  // Bank 1 result
  input  logic         rsp1_valid,
  input  logic [7:0]   rsp1_class,
  input  logic         rsp1_ecc,
  input  logic [15:0]  rsp1_stamp,
  input  logic [1:0]   rsp1_src,
  input  logic [29:0]  rsp1_addr,

  // Bank 2 result
  input  logic         rsp2_valid,
  input  logic [7:0]   rsp2_class,
  input  logic         rsp2_ecc,
  input  logic [15:0]  rsp2_stamp,
  input  logic [1:0]   rsp2_src,
  input  logic [29:0]  rsp2_addr,

  // Bank 3 result
  input  logic         rsp3_valid,
  input  logic [7:0]   rsp3_class,
  input  logic         rsp3_ecc,
  input  logic [15:0]  rsp3_stamp,
  input  logic [1:0]   rsp3_src,
  input  logic [29:0]  rsp3_addr,

  // Register bus
  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_error,
  output logic [31:0]  csr_rdata,

  // Event counters
  output logic [1:0]   evt_access,
  output logic [2:0]   evt_mismatch,
  output logic         evt_log_dropped,

  // Scan, stitched on the placed database
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic [1:0]       head_valid;
  logic [REC_W-1:0] head0_record;
  logic             head0_lane;
  logic [REC_W-1:0] head1_record;
  logic             head1_lane;
  logic [1:0]       consume;

  logic             check_en;
  logic             stop_en;
  logic             log_en;
  logic             stop_clear;
  logic [15:0]      next_stamp;
  logic             synchronized;

  logic             own_valid;
  logic [2:0]       own_class;
  logic [15:0]      own_stamp;
  logic [1:0]       own_src;
  logic [31:0]      own_addr;

  logic [3:0]       iss_valid;
  bank_request_t    iss_request [4];

  logic [3:0]       rsp_valid;
  logic [11:0]      rsp_class [4];
  logic [15:0]      rsp_stamp [4];
  logic [1:0]       rsp_src [4];
  logic [29:0]      rsp_addr [4];

  logic [4:0]       stage_valid;
  logic [63:0]      stage_entry [5];
  logic [3:0]       kill_valid;

  logic             read_request;
  logic             read_done;
  logic [63:0]      read_entry;
  logic             pop_request;
  logic             pop_done;
  logic [8:0]       log_count;

  assign scan_out = 4'd0;

  // Trace input queue (E0)
  cmc_tracker_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .trace_valid  (trace_valid),
    .trace_record (trace_record),
    .trace_ready  (trace_ready),
    .consume      (consume),
    .head_valid   (head_valid),
    .head0_record (head0_record),
    .head0_lane   (head0_lane),
    .head1_record (head1_record),
    .head1_lane   (head1_lane)
  );

  // Issue stage (E1)
  cmc_tracker_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .check_en          (check_en),
    .head_valid        (head_valid),
    .head0_record      (head0_record),
    .head0_lane        (head0_lane),
    .head1_record      (head1_record),
    .head1_lane        (head1_lane),
    .consume           (consume),
    .lev_valid         (lev_valid),
    .lev_kind          (lev_kind),
    .lev_addr          (lev_addr),
    .lev_way           (lev_way),
    .lev_stamp         (lev_stamp),
    .kill_valid        (kill_valid),
    .iss_valid         (iss_valid),
    .iss_request       (iss_request),
    .iss_lev_take      (iss_lev_take),
    .iss_lev_bank      (iss_lev_bank),
    .iss_lev_drop      (iss_lev_drop),
    .own_valid         (own_valid),
    .own_class         (own_class),
    .own_stamp         (own_stamp),
    .own_src           (own_src),
    .own_addr          (own_addr),
    .evt_access        (evt_access),
    .next_stamp        (next_stamp),
    .synchronized      (synchronized)
  );

  // Bank requests
  assign iss_valid0 = iss_valid[0];
  assign iss_valid1 = iss_valid[1];
  assign iss_valid2 = iss_valid[2];
  assign iss_valid3 = iss_valid[3];
  assign iss_request0 = iss_request[0];
  assign iss_request1 = iss_request[1];
  assign iss_request2 = iss_request[2];
  assign iss_request3 = iss_request[3];

  // Bank results. MALFORMED, STAMP and OVERFLOW are raised here, never by a bank.
  assign rsp_valid[0] = rsp0_valid;
  assign rsp_class[0] = {2'b00, rsp0_ecc, 1'b0, rsp0_class};
  assign rsp_stamp[0] = rsp0_stamp;
  assign rsp_src[0] = rsp0_src;
  assign rsp_addr[0] = rsp0_addr;
  assign rsp_valid[1] = rsp1_valid;
  assign rsp_class[1] = {2'b00, rsp1_ecc, 1'b0, rsp1_class};
  assign rsp_stamp[1] = rsp1_stamp;
  assign rsp_src[1] = rsp1_src;
  assign rsp_addr[1] = rsp1_addr;
  assign rsp_valid[2] = rsp2_valid;
  assign rsp_class[2] = {2'b00, rsp2_ecc, 1'b0, rsp2_class};
  assign rsp_stamp[2] = rsp2_stamp;
  assign rsp_src[2] = rsp2_src;
  assign rsp_addr[2] = rsp2_addr;
  assign rsp_valid[3] = rsp3_valid;
  assign rsp_class[3] = {2'b00, rsp3_ecc, 1'b0, rsp3_class};
  assign rsp_stamp[3] = rsp3_stamp;
  assign rsp_src[3] = rsp3_src;
  assign rsp_addr[3] = rsp3_addr;

  // Result merge (E8)
  cmc_tracker_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .rsp_valid     (rsp_valid),
    .rsp_class     (rsp_class),
    .rsp_stamp     (rsp_stamp),
    .rsp_src       (rsp_src),
    .rsp_addr      (rsp_addr),
    .own_valid     (own_valid),
    .own_class     (own_class),
    .own_stamp     (own_stamp),
    .own_src       (own_src),
    .own_addr      (own_addr),
    .stop_en       (stop_en),
    .stop_clear    (stop_clear),
    .trig_mismatch (trig_mismatch),
    .trig_stop     (trig_stop),
    .trig_summary  (trig_summary),
    .stage_valid   (stage_valid),
    .stage_entry   (stage_entry),
    .kill_valid    (kill_valid),
    .evt_mismatch  (evt_mismatch)
  );

  // Mismatch log
  cmc_tracker_log u_log (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .log_en          (log_en),
    .stage_valid     (stage_valid),
    .stage_entry     (stage_entry),
    .read_request    (read_request),
    .read_done       (read_done),
    .read_entry      (read_entry),
    .pop_request     (pop_request),
    .pop_done        (pop_done),
    .count           (log_count),
    .evt_log_dropped (evt_log_dropped)
  );

  // Registers
  cmc_tracker_csr u_csr (
    .clk          (clk),
    .rst_n        (rst_n),
    .csr_valid    (csr_valid),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_error    (csr_error),
    .csr_rdata    (csr_rdata),
    .check_en     (check_en),
    .stop_en      (stop_en),
    .log_en       (log_en),
    .stop_clear   (stop_clear),
    .trig_stop    (trig_stop),
    .next_stamp   (next_stamp),
    .synchronized (synchronized),
    .read_request (read_request),
    .read_done    (read_done),
    .read_entry   (read_entry),
    .pop_request  (pop_request),
    .pop_done     (pop_done),
    .log_count    (log_count)
  );

endmodule
