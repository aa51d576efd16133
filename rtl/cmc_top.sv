// orpiment-cmc top level.
// The tracker issues up to three operations a cycle (two access lanes and one operation lane)
// and a command for each bank. A crossbar register under each bank takes the lane that its
// command picks (E2), and the line buffer drives the line data bus for the bank that takes a
// fill or eviction. The AHB-Lite slave reaches the core-domain registers through a toggle
// bridge, and the reset block releases both resets in both clock domains.
module cmc_top
  import cmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [1:0]   trace_valid,
  input  logic [383:0] trace_record,
  output logic         trace_ready,

  output logic         trig_mismatch,
  output logic         trig_stop,
  output logic [7:0]   trig_summary,

  input  logic         line_valid,
  input  logic         line_kind,
  input  logic [47:6]  line_addr,
  input  logic [1:0]   line_way,
  input  logic [15:0]  line_stamp,
  input  logic [511:0] line_data,
  output logic         line_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched on the placed database
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets
  logic [3:0] bank_rst_n;
  logic       tracker_rst_n;
  logic       top_rst_n;
  logic       core_ahb_rst_n;
  logic       reset_done;
  logic       hclk_ahb_rst_n;
  logic       hclk_core_rst_n;

  cmc_reset u_reset (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .scan_mode       (scan_mode),
    .bank_rst_n      (bank_rst_n),
    .tracker_rst_n   (tracker_rst_n),
    .top_rst_n       (top_rst_n),
    .core_ahb_rst_n  (core_ahb_rst_n),
    .reset_done      (reset_done),
    .hclk_ahb_rst_n  (hclk_ahb_rst_n),
    .hclk_core_rst_n (hclk_core_rst_n)
  );

  // Tracker issue lanes
  logic [1:0]    iss_cmd0;
  logic [1:0]    iss_cmd1;
  logic [1:0]    iss_cmd2;
  logic [1:0]    iss_cmd3;
  logic          iss_lev_take;
  logic [1:0]    iss_lev_bank;
  logic          iss_lev_drop;

  logic [2:0]    iss_l0_op;
  logic [1:0]    iss_l0_kind;
  logic [1:0]    iss_l0_src;
  logic [15:0]   iss_l0_stamp;
  logic [5:0]    iss_l0_set;
  logic [33:0]   iss_l0_tag;
  logic [1:0]    iss_l0_beat;
  logic [3:0]    iss_l0_offset;
  logic [1:0]    iss_l0_size;
  logic [63:0]   iss_l0_data;
  logic [1:0]    iss_l0_way;
  logic          iss_l0_secondary;
  logic          iss_l0_park;
  logic          iss_l0_ride;
  logic          iss_l0_rep_hit;
  logic [1:0]    iss_l0_rep_way;
  logic [1:0]    iss_l0_rep_victim;
  logic          iss_l0_rep_wb;
  logic [3:0]    iss_l0_rep_state;

  logic [2:0]    iss_l1_op;
  logic [1:0]    iss_l1_kind;
  logic [1:0]    iss_l1_src;
  logic [15:0]   iss_l1_stamp;
  logic [5:0]    iss_l1_set;
  logic [33:0]   iss_l1_tag;
  logic [1:0]    iss_l1_beat;
  logic [3:0]    iss_l1_offset;
  logic [1:0]    iss_l1_size;
  logic [63:0]   iss_l1_data;
  logic [1:0]    iss_l1_way;
  logic          iss_l1_secondary;
  logic          iss_l1_park;
  logic          iss_l1_ride;
  logic          iss_l1_rep_hit;
  logic [1:0]    iss_l1_rep_way;
  logic [1:0]    iss_l1_rep_victim;
  logic          iss_l1_rep_wb;
  logic [3:0]    iss_l1_rep_state;

  logic [2:0]    iss_op_op;
  logic [1:0]    iss_op_kind;
  logic [1:0]    iss_op_src;
  logic [15:0]   iss_op_stamp;
  logic [5:0]    iss_op_set;
  logic [33:0]   iss_op_tag;
  logic [1:0]    iss_op_beat;
  logic [3:0]    iss_op_offset;
  logic [1:0]    iss_op_size;
  logic [63:0]   iss_op_data;
  logic [1:0]    iss_op_way;
  logic          iss_op_secondary;
  logic          iss_op_park;
  logic          iss_op_ride;
  logic          iss_op_rep_hit;
  logic [1:0]    iss_op_rep_way;
  logic [1:0]    iss_op_rep_victim;
  logic          iss_op_rep_wb;
  logic [3:0]    iss_op_rep_state;

  // Line buffer head
  logic          lev_valid;
  logic          lev_kind;
  logic [47:6]   lev_addr;
  logic [1:0]    lev_way;
  logic [15:0]   lev_stamp;

  // Register bus
  logic          csr_valid;
  logic          csr_write;
  logic [5:0]    csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic          csr_error;
  logic [31:0]   csr_rdata;

  // Tracker events and ready
  logic [1:0]    evt_access;
  logic [2:0]    evt_mismatch;
  logic          evt_log_dropped;
  logic          tracker_trace_ready;

  // Bank requests
  logic [3:0]    bank_req_valid;
  logic [149:0]  bank_request [4];
  logic [1:0]    bank_req_inj_way [4];
  logic [6:0]    bank_req_inj_a [4];
  logic [6:0]    bank_req_inj_b [4];

  logic [2:0]    bank_req_op [4];
  logic [1:0]    bank_req_kind [4];
  logic [1:0]    bank_req_src [4];
  logic [15:0]   bank_req_stamp [4];
  logic [5:0]    bank_req_set [4];
  logic [33:0]   bank_req_tag [4];
  logic [1:0]    bank_req_beat [4];
  logic [3:0]    bank_req_offset [4];
  logic [1:0]    bank_req_size [4];
  logic [63:0]   bank_req_data [4];
  logic [1:0]    bank_req_way [4];
  logic          bank_req_secondary [4];
  logic          bank_req_park [4];
  logic          bank_req_ride [4];
  logic          bank_req_rep_hit [4];
  logic [1:0]    bank_req_rep_way [4];
  logic [1:0]    bank_req_rep_victim [4];
  logic          bank_req_rep_wb [4];
  logic [3:0]    bank_req_rep_state [4];

  // Bank results and events
  logic [3:0]    bank_rsp_valid;
  logic [11:0]   bank_rsp_class [4];
  logic [15:0]   bank_rsp_stamp [4];
  logic [1:0]    bank_rsp_src [4];
  logic [29:0]   bank_rsp_addr [4];
  logic [3:0]    bank_evt_hit;
  logic [3:0]    bank_evt_miss;
  logic [3:0]    bank_evt_fill;
  logic [3:0]    bank_evt_evict;
  logic [3:0]    bank_evt_ecc;

  // Partition scan outputs are joined by the scan stitching, not here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    bank_scan_out [4];
  logic [3:0]    tracker_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 8'd0;

  // Ready gates beside the ports. rst_n clears them at once, without a clock edge. The line
  // buffer does not look at the pin, so a record that it takes at the edge where rst_n falls
  // is cleared by the internal reset that follows.
  logic line_space;
  logic line_accept;

  assign trace_ready = tracker_trace_ready && rst_n && reset_done;
  assign line_ready = line_space && rst_n && reset_done;
  assign line_accept = line_valid && line_space && reset_done;

  // Line buffer
  logic [511:0] line_bus;

  cmc_line_buffer u_line_buffer (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .test_enable  (scan_en),
    .accept       (line_accept),
    .line_kind    (line_kind),
    .line_addr    (line_addr),
    .line_way     (line_way),
    .line_stamp   (line_stamp),
    .line_data    (line_data),
    .space        (line_space),
    .lev_valid    (lev_valid),
    .lev_kind     (lev_kind),
    .lev_addr     (lev_addr),
    .lev_way      (lev_way),
    .lev_stamp    (lev_stamp),
    .iss_lev_take (iss_lev_take),
    .iss_lev_drop (iss_lev_drop),
    .bus_data     (line_bus)
  );

  // Crossbar. Lanes are packed in the order of the bank request fields.
  logic [149:0]   lane0_request;
  logic [149:0]   lane1_request;
  logic [149:0]   operation_request;
  logic [3:0][1:0] bank_command;
  logic [3:0]     bank_inject;
  logic [1:0]     inject_way;
  logic [6:0]     inject_a;
  logic [6:0]     inject_b;

  assign lane0_request = {
    iss_l0_op, iss_l0_kind, iss_l0_src, iss_l0_stamp,
    iss_l0_set, iss_l0_tag, iss_l0_beat, iss_l0_offset,
    iss_l0_size, iss_l0_data, iss_l0_way, iss_l0_secondary,
    iss_l0_park, iss_l0_ride, iss_l0_rep_hit, iss_l0_rep_way,
    iss_l0_rep_victim, iss_l0_rep_wb, iss_l0_rep_state
  };

  assign lane1_request = {
    iss_l1_op, iss_l1_kind, iss_l1_src, iss_l1_stamp,
    iss_l1_set, iss_l1_tag, iss_l1_beat, iss_l1_offset,
    iss_l1_size, iss_l1_data, iss_l1_way, iss_l1_secondary,
    iss_l1_park, iss_l1_ride, iss_l1_rep_hit, iss_l1_rep_way,
    iss_l1_rep_victim, iss_l1_rep_wb, iss_l1_rep_state
  };

  assign operation_request = {
    iss_op_op, iss_op_kind, iss_op_src, iss_op_stamp,
    iss_op_set, iss_op_tag, iss_op_beat, iss_op_offset,
    iss_op_size, iss_op_data, iss_op_way, iss_op_secondary,
    iss_op_park, iss_op_ride, iss_op_rep_hit, iss_op_rep_way,
    iss_op_rep_victim, iss_op_rep_wb, iss_op_rep_state
  };

  assign bank_command = {iss_cmd3, iss_cmd2, iss_cmd1, iss_cmd0};

  for (genvar k = 0; k < 4; k++) begin : g_crossbar
    cmc_crossbar u_crossbar (
      .clk         (clk),
      .rst_n       (bank_rst_n[k]),
      .test_enable (scan_en),
      .command     (bank_command[k]),
      .lane0       (lane0_request),
      .lane1       (lane1_request),
      .operation   (operation_request),
      .inject      (bank_inject[k]),
      .inject_way  (inject_way),
      .inject_a    (inject_a),
      .inject_b    (inject_b),
      .req_valid   (bank_req_valid[k]),
      .request     (bank_request[k]),
      .req_inj_way (bank_req_inj_way[k]),
      .req_inj_a   (bank_req_inj_a[k]),
      .req_inj_b   (bank_req_inj_b[k])
    );

    assign {
      bank_req_op[k], bank_req_kind[k], bank_req_src[k], bank_req_stamp[k],
      bank_req_set[k], bank_req_tag[k], bank_req_beat[k], bank_req_offset[k],
      bank_req_size[k], bank_req_data[k], bank_req_way[k], bank_req_secondary[k],
      bank_req_park[k], bank_req_ride[k], bank_req_rep_hit[k], bank_req_rep_way[k],
      bank_req_rep_victim[k], bank_req_rep_wb[k], bank_req_rep_state[k]
    } = bank_request[k];
  end

  // Bank 0
  cmc_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .req_valid      (bank_req_valid[0]),
    .req_op         (bank_req_op[0]),
    .req_kind       (bank_req_kind[0]),
    .req_src        (bank_req_src[0]),
    .req_stamp      (bank_req_stamp[0]),
    .req_set        (bank_req_set[0]),
    .req_tag        (bank_req_tag[0]),
    .req_beat       (bank_req_beat[0]),
    .req_offset     (bank_req_offset[0]),
    .req_size       (bank_req_size[0]),
    .req_data       (bank_req_data[0]),
    .req_way        (bank_req_way[0]),
    .req_secondary  (bank_req_secondary[0]),
    .req_park       (bank_req_park[0]),
    .req_ride       (bank_req_ride[0]),
    .req_rep_hit    (bank_req_rep_hit[0]),
    .req_rep_way    (bank_req_rep_way[0]),
    .req_rep_victim (bank_req_rep_victim[0]),
    .req_rep_wb     (bank_req_rep_wb[0]),
    .req_rep_state  (bank_req_rep_state[0]),
    .req_inj_way    (bank_req_inj_way[0]),
    .req_inj_a      (bank_req_inj_a[0]),
    .req_inj_b      (bank_req_inj_b[0]),
    .line_data      (line_bus),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_class      (bank_rsp_class[0]),
    .rsp_stamp      (bank_rsp_stamp[0]),
    .rsp_src        (bank_rsp_src[0]),
    .rsp_addr       (bank_rsp_addr[0]),
    .evt_hit        (bank_evt_hit[0]),
    .evt_miss       (bank_evt_miss[0]),
    .evt_fill       (bank_evt_fill[0]),
    .evt_evict      (bank_evt_evict[0]),
    .evt_ecc        (bank_evt_ecc[0]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[0])
  );

  // Bank 1
  cmc_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .req_valid      (bank_req_valid[1]),
    .req_op         (bank_req_op[1]),
    .req_kind       (bank_req_kind[1]),
    .req_src        (bank_req_src[1]),
    .req_stamp      (bank_req_stamp[1]),
    .req_set        (bank_req_set[1]),
    .req_tag        (bank_req_tag[1]),
    .req_beat       (bank_req_beat[1]),
    .req_offset     (bank_req_offset[1]),
    .req_size       (bank_req_size[1]),
    .req_data       (bank_req_data[1]),
    .req_way        (bank_req_way[1]),
    .req_secondary  (bank_req_secondary[1]),
    .req_park       (bank_req_park[1]),
    .req_ride       (bank_req_ride[1]),
    .req_rep_hit    (bank_req_rep_hit[1]),
    .req_rep_way    (bank_req_rep_way[1]),
    .req_rep_victim (bank_req_rep_victim[1]),
    .req_rep_wb     (bank_req_rep_wb[1]),
    .req_rep_state  (bank_req_rep_state[1]),
    .req_inj_way    (bank_req_inj_way[1]),
    .req_inj_a      (bank_req_inj_a[1]),
    .req_inj_b      (bank_req_inj_b[1]),
    .line_data      (line_bus),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_class      (bank_rsp_class[1]),
    .rsp_stamp      (bank_rsp_stamp[1]),
    .rsp_src        (bank_rsp_src[1]),
    .rsp_addr       (bank_rsp_addr[1]),
    .evt_hit        (bank_evt_hit[1]),
    .evt_miss       (bank_evt_miss[1]),
    .evt_fill       (bank_evt_fill[1]),
    .evt_evict      (bank_evt_evict[1]),
    .evt_ecc        (bank_evt_ecc[1]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[1])
  );

  // Bank 2
  cmc_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .req_valid      (bank_req_valid[2]),
    .req_op         (bank_req_op[2]),
    .req_kind       (bank_req_kind[2]),
    .req_src        (bank_req_src[2]),
    .req_stamp      (bank_req_stamp[2]),
    .req_set        (bank_req_set[2]),
    .req_tag        (bank_req_tag[2]),
    .req_beat       (bank_req_beat[2]),
    .req_offset     (bank_req_offset[2]),
    .req_size       (bank_req_size[2]),
    .req_data       (bank_req_data[2]),
    .req_way        (bank_req_way[2]),
    .req_secondary  (bank_req_secondary[2]),
    .req_park       (bank_req_park[2]),
    .req_ride       (bank_req_ride[2]),
    .req_rep_hit    (bank_req_rep_hit[2]),
    .req_rep_way    (bank_req_rep_way[2]),
    .req_rep_victim (bank_req_rep_victim[2]),
    .req_rep_wb     (bank_req_rep_wb[2]),
    .req_rep_state  (bank_req_rep_state[2]),
    .req_inj_way    (bank_req_inj_way[2]),
    .req_inj_a      (bank_req_inj_a[2]),
    .req_inj_b      (bank_req_inj_b[2]),
    .line_data      (line_bus),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_class      (bank_rsp_class[2]),
    .rsp_stamp      (bank_rsp_stamp[2]),
    .rsp_src        (bank_rsp_src[2]),
    .rsp_addr       (bank_rsp_addr[2]),
    .evt_hit        (bank_evt_hit[2]),
    .evt_miss       (bank_evt_miss[2]),
    .evt_fill       (bank_evt_fill[2]),
    .evt_evict      (bank_evt_evict[2]),
    .evt_ecc        (bank_evt_ecc[2]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[2])
  );

  // Bank 3
  cmc_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .req_valid      (bank_req_valid[3]),
    .req_op         (bank_req_op[3]),
    .req_kind       (bank_req_kind[3]),
    .req_src        (bank_req_src[3]),
    .req_stamp      (bank_req_stamp[3]),
    .req_set        (bank_req_set[3]),
    .req_tag        (bank_req_tag[3]),
    .req_beat       (bank_req_beat[3]),
    .req_offset     (bank_req_offset[3]),
    .req_size       (bank_req_size[3]),
    .req_data       (bank_req_data[3]),
    .req_way        (bank_req_way[3]),
    .req_secondary  (bank_req_secondary[3]),
    .req_park       (bank_req_park[3]),
    .req_ride       (bank_req_ride[3]),
    .req_rep_hit    (bank_req_rep_hit[3]),
    .req_rep_way    (bank_req_rep_way[3]),
    .req_rep_victim (bank_req_rep_victim[3]),
    .req_rep_wb     (bank_req_rep_wb[3]),
    .req_rep_state  (bank_req_rep_state[3]),
    .req_inj_way    (bank_req_inj_way[3]),
    .req_inj_a      (bank_req_inj_a[3]),
    .req_inj_b      (bank_req_inj_b[3]),
    .line_data      (line_bus),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_class      (bank_rsp_class[3]),
    .rsp_stamp      (bank_rsp_stamp[3]),
    .rsp_src        (bank_rsp_src[3]),
    .rsp_addr       (bank_rsp_addr[3]),
    .evt_hit        (bank_evt_hit[3]),
    .evt_miss       (bank_evt_miss[3]),
    .evt_fill       (bank_evt_fill[3]),
    .evt_evict      (bank_evt_evict[3]),
    .evt_ecc        (bank_evt_ecc[3]),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[3])
  );

  // Tracker
  cmc_tracker u_tracker (
    .clk               (clk),
    .rst_n             (tracker_rst_n),
    .trace_valid       (trace_valid),
    .trace_record      (trace_record),
    .trace_ready       (tracker_trace_ready),
    .trig_mismatch     (trig_mismatch),
    .trig_stop         (trig_stop),
    .trig_summary      (trig_summary),
    .iss_cmd0          (iss_cmd0),
    .iss_cmd1          (iss_cmd1),
    .iss_cmd2          (iss_cmd2),
    .iss_cmd3          (iss_cmd3),
    .iss_l0_op         (iss_l0_op),
    .iss_l0_kind       (iss_l0_kind),
    .iss_l0_src        (iss_l0_src),
    .iss_l0_stamp      (iss_l0_stamp),
    .iss_l0_set        (iss_l0_set),
    .iss_l0_tag        (iss_l0_tag),
    .iss_l0_beat       (iss_l0_beat),
    .iss_l0_offset     (iss_l0_offset),
    .iss_l0_size       (iss_l0_size),
    .iss_l0_data       (iss_l0_data),
    .iss_l0_way        (iss_l0_way),
    .iss_l0_secondary  (iss_l0_secondary),
    .iss_l0_park       (iss_l0_park),
    .iss_l0_ride       (iss_l0_ride),
    .iss_l0_rep_hit    (iss_l0_rep_hit),
    .iss_l0_rep_way    (iss_l0_rep_way),
    .iss_l0_rep_victim (iss_l0_rep_victim),
    .iss_l0_rep_wb     (iss_l0_rep_wb),
    .iss_l0_rep_state  (iss_l0_rep_state),
    .iss_l1_op         (iss_l1_op),
    .iss_l1_kind       (iss_l1_kind),
    .iss_l1_src        (iss_l1_src),
    .iss_l1_stamp      (iss_l1_stamp),
    .iss_l1_set        (iss_l1_set),
    .iss_l1_tag        (iss_l1_tag),
    .iss_l1_beat       (iss_l1_beat),
    .iss_l1_offset     (iss_l1_offset),
    .iss_l1_size       (iss_l1_size),
    .iss_l1_data       (iss_l1_data),
    .iss_l1_way        (iss_l1_way),
    .iss_l1_secondary  (iss_l1_secondary),
    .iss_l1_park       (iss_l1_park),
    .iss_l1_ride       (iss_l1_ride),
    .iss_l1_rep_hit    (iss_l1_rep_hit),
    .iss_l1_rep_way    (iss_l1_rep_way),
    .iss_l1_rep_victim (iss_l1_rep_victim),
    .iss_l1_rep_wb     (iss_l1_rep_wb),
    .iss_l1_rep_state  (iss_l1_rep_state),
    .iss_op_op         (iss_op_op),
    .iss_op_kind       (iss_op_kind),
    .iss_op_src        (iss_op_src),
    .iss_op_stamp      (iss_op_stamp),
    .iss_op_set        (iss_op_set),
    .iss_op_tag        (iss_op_tag),
    .iss_op_beat       (iss_op_beat),
    .iss_op_offset     (iss_op_offset),
    .iss_op_size       (iss_op_size),
    .iss_op_data       (iss_op_data),
    .iss_op_way        (iss_op_way),
    .iss_op_secondary  (iss_op_secondary),
    .iss_op_park       (iss_op_park),
    .iss_op_ride       (iss_op_ride),
    .iss_op_rep_hit    (iss_op_rep_hit),
    .iss_op_rep_way    (iss_op_rep_way),
    .iss_op_rep_victim (iss_op_rep_victim),
    .iss_op_rep_wb     (iss_op_rep_wb),
    .iss_op_rep_state  (iss_op_rep_state),
    .iss_lev_take      (iss_lev_take),
    .iss_lev_bank      (iss_lev_bank),
    .iss_lev_drop      (iss_lev_drop),
    .lev_valid         (lev_valid),
    .lev_kind          (lev_kind),
    .lev_addr          (lev_addr),
    .lev_way           (lev_way),
    .lev_stamp         (lev_stamp),
    .rsp0_valid        (bank_rsp_valid[0]),
    .rsp0_class        (bank_rsp_class[0]),
    .rsp0_stamp        (bank_rsp_stamp[0]),
    .rsp0_src          (bank_rsp_src[0]),
    .rsp0_addr         (bank_rsp_addr[0]),
    .rsp1_valid        (bank_rsp_valid[1]),
    .rsp1_class        (bank_rsp_class[1]),
    .rsp1_stamp        (bank_rsp_stamp[1]),
    .rsp1_src          (bank_rsp_src[1]),
    .rsp1_addr         (bank_rsp_addr[1]),
    .rsp2_valid        (bank_rsp_valid[2]),
    .rsp2_class        (bank_rsp_class[2]),
    .rsp2_stamp        (bank_rsp_stamp[2]),
    .rsp2_src          (bank_rsp_src[2]),
    .rsp2_addr         (bank_rsp_addr[2]),
    .rsp3_valid        (bank_rsp_valid[3]),
    .rsp3_class        (bank_rsp_class[3]),
    .rsp3_stamp        (bank_rsp_stamp[3]),
    .rsp3_src          (bank_rsp_src[3]),
    .rsp3_addr         (bank_rsp_addr[3]),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_error         (csr_error),
    .csr_rdata         (csr_rdata),
    .evt_access        (evt_access),
    .evt_mismatch      (evt_mismatch),
    .evt_log_dropped   (evt_log_dropped),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (tracker_scan_out)
  );

  // AHB-Lite slave and bridge
  logic          slave_capture;
  logic          slave_hreadyout;
  logic [11:2]   slave_address;
  logic          slave_write;
  logic          slave_start;
  logic [31:0]   slave_wdata;
  logic          bridge_done;
  logic          request_toggle;
  logic          acknowledge_toggle;
  logic [11:2]   held_address;
  logic          held_write;
  logic [31:0]   held_wdata;
  logic          request_valid;
  logic          request_write;
  logic [11:2]   request_address;
  logic [31:0]   request_wdata;
  logic          response_valid;
  logic          response_error;
  logic [31:0]   response_rdata;
  logic          registers_busy;

  cmc_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .ahb_rst_n      (hclk_ahb_rst_n),
    .core_rst_n     (hclk_core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (slave_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .capture        (slave_capture),
    .address        (slave_address),
    .write          (slave_write),
    .start          (slave_start),
    .wdata          (slave_wdata),
    .done           (bridge_done),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  // Wait states while the slave's reset synchronizer is still releasing. A master that starts
  // a transfer in the first cycle after hresetn rises keeps its address phase until the slave
  // can take it, instead of getting an OKAY that was never performed.
  assign ahb_hreadyout = slave_hreadyout && (!hresetn || hclk_ahb_rst_n);

  cmc_bridge_ahb u_bridge_ahb (
    .hclk               (hclk),
    .ahb_rst_n          (hclk_ahb_rst_n),
    .core_rst_n         (hclk_core_rst_n),
    .capture            (slave_capture),
    .address            (slave_address),
    .write              (slave_write),
    .start              (slave_start),
    .wdata              (slave_wdata),
    .done               (bridge_done),
    .request_toggle     (request_toggle),
    .held_address       (held_address),
    .held_write         (held_write),
    .held_wdata         (held_wdata),
    .acknowledge_toggle (acknowledge_toggle)
  );

  cmc_bridge_core u_bridge_core (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .ahb_rst_n          (core_ahb_rst_n),
    .request_toggle     (request_toggle),
    .held_address       (held_address),
    .held_write         (held_write),
    .held_wdata         (held_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .response_valid     (response_valid),
    .busy               (registers_busy)
  );

  // Registers and counters
  logic [7:0][47:0] count;

  cmc_registers u_registers (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .busy            (registers_busy),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_error       (csr_error),
    .csr_rdata       (csr_rdata),
    .count           (count),
    .bank_command    (bank_command),
    .lane0_op        (iss_l0_op),
    .lane1_op        (iss_l1_op),
    .operation_op    (iss_op_op),
    .inject          (bank_inject),
    .inject_way      (inject_way),
    .inject_a        (inject_a),
    .inject_b        (inject_b)
  );

  cmc_counters u_counters (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .bank_hit    (bank_evt_hit),
    .bank_miss   (bank_evt_miss),
    .bank_fill   (bank_evt_fill),
    .bank_evict  (bank_evt_evict),
    .bank_ecc    (bank_evt_ecc),
    .access      (evt_access),
    .mismatch    (evt_mismatch),
    .log_dropped (evt_log_dropped),
    .count       (count)
  );

  // A taken line record goes to the bank of iss_lev_bank as a FILL or EVICT on the operation
  // lane, because its data reaches that bank at the operation's E4. The check judges only
  // after a reset has been seen; its flag feeds the check alone, so synthesis drops it.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (!top_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (top_rst_n && checks_on && iss_lev_take && !iss_lev_drop) begin
      assert (bank_command[iss_lev_bank] == CMD_OP);
      assert ((iss_op_op == OP_FILL) || (iss_op_op == OP_EVICT));
    end
  end

endmodule
