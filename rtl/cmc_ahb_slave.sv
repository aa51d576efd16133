// AHB-Lite slave for the register space.
// A NONSEQ or SEQ word transfer holds ahb_hreadyout low while the bridge carries it to the
// core domain and back. A transfer of another size or alignment gets the two-cycle ERROR
// response at once. While the core domain is in reset the first data phase cycle turns any
// transfer into ERROR without starting the bridge, and a transfer already waiting for the
// bridge ends with ERROR too. IDLE and BUSY get OKAY at once.
module cmc_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        core_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which are answered alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        capture,
  output logic [11:2] address,
  output logic        write,
  output logic        start,
  output logic [31:0] wdata,
  input  logic        done,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t state;
  logic   transfer;
  logic   refused;

  // Address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign refused = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
  assign capture = (state == STATE_IDLE) && transfer && !refused;
  assign address = ahb_haddr[11:2];
  assign write = ahb_hwrite;

  // Data phase
  assign start = (state == STATE_DATA) && core_rst_n;
  assign wdata = ahb_hwdata;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (transfer && refused) begin
            state <= STATE_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer) begin
            state <= STATE_DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        STATE_DATA: begin
          if (!core_rst_n) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!core_rst_n || (done && response_error)) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (done) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Read data is taken from the core domain's response flops, which are stable once done
  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (state == STATE_WAIT && done) begin
      ahb_hrdata <= response_rdata;
    end
  end

endmodule
