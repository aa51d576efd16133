// AHB half of the AHB bridge.
// The address is held from the address phase and the write data from the first data phase
// cycle, when the request toggle changes. The transfer is done once the synchronized
// acknowledge toggle equals the request toggle again.
module cmc_bridge_ahb (
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        core_rst_n,

  input  logic        capture,
  input  logic [11:2] address,
  input  logic        write,
  input  logic        start,
  input  logic [31:0] wdata,
  output logic        done,

  output logic        request_toggle,
  output logic [11:2] held_address,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge_toggle
);

  logic acknowledge_seen;
  logic waiting;

  cmc_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  assign done = waiting && (acknowledge_seen == request_toggle);

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n || !core_rst_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (start) begin
        request_toggle <= !request_toggle;
      end
      if (start) begin
        waiting <= 1'b1;
      end else if (done) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (capture) begin
      held_address <= address;
      held_write <= write;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      held_wdata <= wdata;
    end
  end

endmodule
