// orpiment-cmc top level.
// The tracker picks each bank's request before its issue register, and the bank's own input
// register takes it over wire alone (E2). The line buffer loads the line data of a fill
// or eviction into two bus registers, one beside banks 0 and 1 and one beside banks 2 and 3,
// which the bank samples at E4. The AHB-Lite slave reaches the core-domain registers through a
// toggle bridge, and the reset block releases both resets in both clock domains.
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
  // scan_in[7] starts the hclk chain, which is stitched on the placed database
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

  // Tracker requests
  logic [3:0]    iss_valid;
  bank_request_t iss_request [4];
  logic          iss_lev_take;
  logic [1:0]    iss_lev_bank;
  logic          iss_lev_drop;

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

  // ECC injection
  logic [1:0]    inject_way;
  logic [6:0]    inject_a;
  logic [6:0]    inject_b;

  // Bank results and events
  logic [3:0]    bank_rsp_valid;
  logic [7:0]    bank_rsp_class [4];
  logic [3:0]    bank_rsp_ecc;
  logic [15:0]   bank_rsp_stamp [4];
  logic [1:0]    bank_rsp_src [4];
  logic [29:0]   bank_rsp_addr [4];
  logic [3:0]    bank_evt_hit;
  logic [3:0]    bank_evt_miss;
  logic [3:0]    bank_evt_fill;
  logic [3:0]    bank_evt_evict;
  logic [3:0]    bank_evt_ecc;

  // Scan links between the partitions
  // The top's own flops join the chains on the placed database, after
  // scan_chain_end and ahead of scan_out, and form the hclk chain alone.
  logic [3:0]    bank_scan_in [4];
  logic [3:0]    bank_scan_out [4];
  logic [3:0]    tracker_scan_in;
  logic [3:0]    tracker_scan_out;
  logic [6:0]    scan_chain_end;

  cmc_scan_links u_scan_links (
    .clk               (clk),
    .scan_in           (scan_in[6:0]),
    .tracker_scan_out  (tracker_scan_out),
    .bank_scan_out     (bank_scan_out),
    .tracker_scan_in   (tracker_scan_in),
    .bank_scan_in      (bank_scan_in),
    .chain_end         (scan_chain_end)
  );

  assign scan_out = {1'b0, scan_chain_end};

  // Ready gates beside the ports. rst_n clears them at once, without a clock edge. The line
  // buffer does not look at the pin, so a record that it takes at the edge where rst_n falls
  // is cleared by the internal reset that follows.
  logic line_space;
  logic line_accept;

  assign trace_ready = tracker_trace_ready && rst_n && reset_done;
  assign line_ready = line_space && rst_n && reset_done;
  assign line_accept = line_valid && line_space && reset_done;

  // Line buffer
  logic [511:0] line_bus_low;
  logic [511:0] line_bus_high;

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
    .bus_low      (line_bus_low),
    .bus_high     (line_bus_high)
  );

  // Bank 0
  cmc_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .req_valid      (iss_valid[0]),
    .req_op         (iss_request[0].op),
    .req_kind       (iss_request[0].kind),
    .req_src        (iss_request[0].src),
    .req_stamp      (iss_request[0].stamp),
    .req_set        (iss_request[0].set),
    .req_tag        (iss_request[0].tag),
    .req_beat       (iss_request[0].beat),
    .req_offset     (iss_request[0].offset),
    .req_size       (iss_request[0].size),
    .req_data       (iss_request[0].data),
    .req_way        (iss_request[0].way),
    .req_secondary  (iss_request[0].secondary),
    .req_park       (iss_request[0].park),
    .req_ride       (iss_request[0].ride),
    .req_rep_hit    (iss_request[0].rep_hit),
    .req_rep_way    (iss_request[0].rep_way),
    .req_rep_victim (iss_request[0].rep_victim),
    .req_rep_wb     (iss_request[0].rep_wb),
    .req_rep_state  (iss_request[0].rep_state),
    .req_inj_way    (inject_way),
    .req_inj_a      (inject_a),
    .req_inj_b      (inject_b),
    .line_data      (line_bus_low),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_class      (bank_rsp_class[0]),
    .rsp_ecc        (bank_rsp_ecc[0]),
    .rsp_stamp      (bank_rsp_stamp[0]),
    .rsp_src        (bank_rsp_src[0]),
    .rsp_addr       (bank_rsp_addr[0]),
    .evt_hit        (bank_evt_hit[0]),
    .evt_miss       (bank_evt_miss[0]),
    .evt_fill       (bank_evt_fill[0]),
    .evt_evict      (bank_evt_evict[0]),
    .evt_ecc        (bank_evt_ecc[0]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[0]),
    .scan_out       (bank_scan_out[0])
  );

  // Bank 1
  cmc_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .req_valid      (iss_valid[1]),
    .req_op         (iss_request[1].op),
    .req_kind       (iss_request[1].kind),
    .req_src        (iss_request[1].src),
    .req_stamp      (iss_request[1].stamp),
    .req_set        (iss_request[1].set),
    .req_tag        (iss_request[1].tag),
    .req_beat       (iss_request[1].beat),
    .req_offset     (iss_request[1].offset),
    .req_size       (iss_request[1].size),
    .req_data       (iss_request[1].data),
    .req_way        (iss_request[1].way),
    .req_secondary  (iss_request[1].secondary),
    .req_park       (iss_request[1].park),
    .req_ride       (iss_request[1].ride),
    .req_rep_hit    (iss_request[1].rep_hit),
    .req_rep_way    (iss_request[1].rep_way),
    .req_rep_victim (iss_request[1].rep_victim),
    .req_rep_wb     (iss_request[1].rep_wb),
    .req_rep_state  (iss_request[1].rep_state),
    .req_inj_way    (inject_way),
    .req_inj_a      (inject_a),
    .req_inj_b      (inject_b),
    .line_data      (line_bus_low),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_class      (bank_rsp_class[1]),
    .rsp_ecc        (bank_rsp_ecc[1]),
    .rsp_stamp      (bank_rsp_stamp[1]),
    .rsp_src        (bank_rsp_src[1]),
    .rsp_addr       (bank_rsp_addr[1]),
    .evt_hit        (bank_evt_hit[1]),
    .evt_miss       (bank_evt_miss[1]),
    .evt_fill       (bank_evt_fill[1]),
    .evt_evict      (bank_evt_evict[1]),
    .evt_ecc        (bank_evt_ecc[1]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[1]),
    .scan_out       (bank_scan_out[1])
  );

  // Bank 2
  cmc_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .req_valid      (iss_valid[2]),
    .req_op         (iss_request[2].op),
    .req_kind       (iss_request[2].kind),
    .req_src        (iss_request[2].src),
    .req_stamp      (iss_request[2].stamp),
    .req_set        (iss_request[2].set),
    .req_tag        (iss_request[2].tag),
    .req_beat       (iss_request[2].beat),
    .req_offset     (iss_request[2].offset),
    .req_size       (iss_request[2].size),
    .req_data       (iss_request[2].data),
    .req_way        (iss_request[2].way),
    .req_secondary  (iss_request[2].secondary),
    .req_park       (iss_request[2].park),
    .req_ride       (iss_request[2].ride),
    .req_rep_hit    (iss_request[2].rep_hit),
    .req_rep_way    (iss_request[2].rep_way),
    .req_rep_victim (iss_request[2].rep_victim),
    .req_rep_wb     (iss_request[2].rep_wb),
    .req_rep_state  (iss_request[2].rep_state),
    .req_inj_way    (inject_way),
    .req_inj_a      (inject_a),
    .req_inj_b      (inject_b),
    .line_data      (line_bus_high),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_class      (bank_rsp_class[2]),
    .rsp_ecc        (bank_rsp_ecc[2]),
    .rsp_stamp      (bank_rsp_stamp[2]),
    .rsp_src        (bank_rsp_src[2]),
    .rsp_addr       (bank_rsp_addr[2]),
    .evt_hit        (bank_evt_hit[2]),
    .evt_miss       (bank_evt_miss[2]),
    .evt_fill       (bank_evt_fill[2]),
    .evt_evict      (bank_evt_evict[2]),
    .evt_ecc        (bank_evt_ecc[2]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[2]),
    .scan_out       (bank_scan_out[2])
  );

  // Bank 3
  cmc_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .req_valid      (iss_valid[3]),
    .req_op         (iss_request[3].op),
    .req_kind       (iss_request[3].kind),
    .req_src        (iss_request[3].src),
    .req_stamp      (iss_request[3].stamp),
    .req_set        (iss_request[3].set),
    .req_tag        (iss_request[3].tag),
    .req_beat       (iss_request[3].beat),
    .req_offset     (iss_request[3].offset),
    .req_size       (iss_request[3].size),
    .req_data       (iss_request[3].data),
    .req_way        (iss_request[3].way),
    .req_secondary  (iss_request[3].secondary),
    .req_park       (iss_request[3].park),
    .req_ride       (iss_request[3].ride),
    .req_rep_hit    (iss_request[3].rep_hit),
    .req_rep_way    (iss_request[3].rep_way),
    .req_rep_victim (iss_request[3].rep_victim),
    .req_rep_wb     (iss_request[3].rep_wb),
    .req_rep_state  (iss_request[3].rep_state),
    .req_inj_way    (inject_way),
    .req_inj_a      (inject_a),
    .req_inj_b      (inject_b),
    .line_data      (line_bus_high),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_class      (bank_rsp_class[3]),
    .rsp_ecc        (bank_rsp_ecc[3]),
    .rsp_stamp      (bank_rsp_stamp[3]),
    .rsp_src        (bank_rsp_src[3]),
    .rsp_addr       (bank_rsp_addr[3]),
    .evt_hit        (bank_evt_hit[3]),
    .evt_miss       (bank_evt_miss[3]),
    .evt_fill       (bank_evt_fill[3]),
    .evt_evict      (bank_evt_evict[3]),
    .evt_ecc        (bank_evt_ecc[3]),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[3]),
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
    .iss_valid0        (iss_valid[0]),
    .iss_valid1        (iss_valid[1]),
    .iss_valid2        (iss_valid[2]),
    .iss_valid3        (iss_valid[3]),
    .iss_request0      (iss_request[0]),
    .iss_request1      (iss_request[1]),
    .iss_request2      (iss_request[2]),
    .iss_request3      (iss_request[3]),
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
    .rsp0_ecc          (bank_rsp_ecc[0]),
    .rsp0_stamp        (bank_rsp_stamp[0]),
    .rsp0_src          (bank_rsp_src[0]),
    .rsp0_addr         (bank_rsp_addr[0]),
    .rsp1_valid        (bank_rsp_valid[1]),
    .rsp1_class        (bank_rsp_class[1]),
    .rsp1_ecc          (bank_rsp_ecc[1]),
    .rsp1_stamp        (bank_rsp_stamp[1]),
    .rsp1_src          (bank_rsp_src[1]),
    .rsp1_addr         (bank_rsp_addr[1]),
    .rsp2_valid        (bank_rsp_valid[2]),
    .rsp2_class        (bank_rsp_class[2]),
    .rsp2_ecc          (bank_rsp_ecc[2]),
    .rsp2_stamp        (bank_rsp_stamp[2]),
    .rsp2_src          (bank_rsp_src[2]),
    .rsp2_addr         (bank_rsp_addr[2]),
    .rsp3_valid        (bank_rsp_valid[3]),
    .rsp3_class        (bank_rsp_class[3]),
    .rsp3_ecc          (bank_rsp_ecc[3]),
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
    .scan_in           (tracker_scan_in),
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

  // High through every reset, as AHB-Lite asks, and wait states while the slave's reset
  // synchronizer is still releasing. A master that starts a transfer in the first cycle after
  // hresetn rises keeps its address phase until the slave can take it, instead of getting an
  // OKAY that was never performed.
  assign ahb_hreadyout = (slave_hreadyout || !hresetn) && (!hresetn || hclk_ahb_rst_n);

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
  logic [3:0]       fill_issued;

  for (genvar k = 0; k < 4; k++) begin : g_fill_issued
    assign fill_issued[k] = iss_valid[k] && (iss_request[k].op == OP_FILL);
  end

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
    .fill_issued     (|fill_issued),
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

  // A taken line record goes to the bank of iss_lev_bank as a FILL or EVICT, because its data
  // reaches that bank at the operation's E4. The check judges only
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
      assert (iss_valid[iss_lev_bank]);
      assert ((iss_request[iss_lev_bank].op == OP_FILL) || (iss_request[iss_lev_bank].op == OP_EVICT));
    end
  end

endmodule
