// Core half of the AHB bridge.
// A change of the request toggle, seen through a synchronizer, starts one register request
// with the address and data that the AHB half holds. The acknowledge toggle changes when the
// response is in the registers' response flops, which then hold it for the AHB half.
module cmc_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_rst_n,

  input  logic        request_toggle,
  input  logic [11:2] held_address,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  output logic        acknowledge_toggle,

  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        busy
);

  logic request_seen;
  logic waiting;
  logic start;

  cmc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // A request that an AHB reset abandoned can still be in the tracker, so the next one waits
  // for busy to fall.
  assign start = !waiting && (request_seen != acknowledge_toggle) && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !ahb_rst_n) begin
      waiting <= 1'b0;
      request_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_valid <= start;
      if (start) begin
        waiting <= 1'b1;
      end else if (response_valid) begin
        waiting <= 1'b0;
      end
      if (waiting && response_valid) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // Held fields are stable from before the toggle until the acknowledge
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= held_write;
      request_address <= held_address;
      request_wdata <= held_wdata;
    end
  end

endmodule
