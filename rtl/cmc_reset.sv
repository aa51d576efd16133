// Reset synchronizers for both resets in both clock domains, and the distribution flops.
// Each reset is asserted asynchronously in the synchronizers and released after two edges of
// the domain's clock. A plain flop behind a synchronizer makes the assertion synchronous too.
// The core reset gets one such flop for every partition instance and one for the top, and
// reset_done rises at the first edge at which the partitions run.
module cmc_reset (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  input  logic       scan_mode,

  output logic [3:0] bank_rst_n,
  output logic       tracker_rst_n,
  output logic       top_rst_n,
  output logic       core_ahb_rst_n,
  output logic       reset_done,

  output logic       hclk_ahb_rst_n,
  output logic       hclk_core_rst_n
);

  logic core_sync;
  logic core_ahb_sync;
  logic hclk_ahb_sync;
  logic hclk_core_sync;

  logic core_release;
  logic core_ahb_release;
  logic hclk_ahb_release;
  logic hclk_core_release;

  // Core reset, core clock
  cmc_sync_reset u_core_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (1'b1),
    .data_out (core_sync)
  );

  // AHB reset, core clock
  cmc_sync_reset u_core_ahb_sync (
    .clk      (clk),
    .reset_n  (hresetn),
    .data_in  (1'b1),
    .data_out (core_ahb_sync)
  );

  // AHB reset, AHB clock
  cmc_sync_reset u_hclk_ahb_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (1'b1),
    .data_out (hclk_ahb_sync)
  );

  // Core reset, AHB clock
  cmc_sync_reset u_hclk_core_sync (
    .clk      (hclk),
    .reset_n  (rst_n),
    .data_in  (1'b1),
    .data_out (hclk_core_sync)
  );

  // Scan mode bypass
  assign core_release = scan_mode ? rst_n : core_sync;
  assign core_ahb_release = scan_mode ? hresetn : core_ahb_sync;
  assign hclk_ahb_release = scan_mode ? hresetn : hclk_ahb_sync;
  assign hclk_core_release = scan_mode ? rst_n : hclk_core_sync;

  // Core distribution flops. keep stops synthesis from merging them, because each one is
  // placed beside its own partition.
  (* keep *)
  always_ff @(posedge clk) begin
    bank_rst_n[0] <= core_release;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bank_rst_n[1] <= core_release;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bank_rst_n[2] <= core_release;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bank_rst_n[3] <= core_release;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tracker_rst_n <= core_release;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n <= core_release;
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // Bridge resets
  always_ff @(posedge clk) begin
    core_ahb_rst_n <= core_ahb_release;
  end

  // The slave takes the AHB reset without a flop, so it leaves reset no later than a master
  // that synchronizes hresetn in two stages. The core reset copy gets a flop, because the slave
  // must see its assertion in the same cycle in every flop of its ERROR decision.
  assign hclk_ahb_rst_n = hclk_ahb_release;

  always_ff @(posedge hclk) begin
    hclk_core_rst_n <= hclk_core_release;
  end

endmodule
