// Tracker registers: CTRL, STATUS, LOG_COUNT, LOG_LO, LOG_HI, LOG_POP and STAMP
module cmc_tracker_csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only CTRL and STATUS take write data, in bits 2:0
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_ack,
  output logic        csr_error,
  output logic [31:0] csr_rdata,

  output logic        check_en,
  output logic        stop_en,
  output logic        log_en,
  output logic        stop_clear,
  input  logic        trig_stop,
  input  logic [15:0] next_stamp,
  input  logic        synchronized,

  output logic        read_request,
  input  logic        read_done,
  input  logic [63:0] read_entry,
  output logic        pop_request,
  input  logic        pop_done,
  input  logic [8:0]  log_count
);

  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_LOG_COUNT = 6'h04;
  localparam logic [5:0] ADDR_LOG_LO = 6'h05;
  localparam logic [5:0] ADDR_LOG_HI = 6'h06;
  localparam logic [5:0] ADDR_LOG_POP = 6'h07;
  localparam logic [5:0] ADDR_STAMP = 6'h08;

  logic        pending;
  logic        write;
  logic [5:0]  address;
  logic [2:0]  write_data;
  logic        known;
  logic        log_read;
  logic        log_pop;
  logic        done;
  logic [31:0] read_value;

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (csr_valid) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_valid) begin
      write <= csr_write;
      address <= csr_addr;
      write_data <= csr_wdata[2:0];
    end
  end

  // Decode
  always_comb begin
    case (address)
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_LOG_COUNT,
      ADDR_LOG_LO,
      ADDR_LOG_HI,
      ADDR_LOG_POP,
      ADDR_STAMP: known = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign log_read = ~write & ((address == ADDR_LOG_LO) | (address == ADDR_LOG_HI));
  assign log_pop = write & (address == ADDR_LOG_POP);
  assign read_request = pending & log_read;
  assign pop_request = pending & log_pop;
  assign done = pending & (log_read ? read_done : (log_pop ? pop_done : 1'b1));

  always_comb begin
    case (address)
      ADDR_CTRL: read_value = {29'd0, log_en, stop_en, check_en};
      ADDR_STATUS: read_value = {29'd0, log_count == 9'd0, log_count == 9'd256, trig_stop};
      ADDR_LOG_COUNT: read_value = {23'd0, log_count};
      ADDR_LOG_LO: read_value = read_entry[31:0];
      ADDR_LOG_HI: read_value = read_entry[63:32];
      ADDR_STAMP: read_value = {15'd0, synchronized, next_stamp};
      default: read_value = 32'd0;
    endcase
  end

  // Response and register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= 32'd0;
      check_en <= 1'b0;
      stop_en <= 1'b0;
      log_en <= 1'b0;
      stop_clear <= 1'b0;
    end else begin
      csr_ack <= done;
      stop_clear <= done & write & (address == ADDR_STATUS) & write_data[0];
      if (done) begin
        csr_error <= ~known;
        csr_rdata <= write ? 32'd0 : read_value;
      end
      if (done & write & (address == ADDR_CTRL)) begin
        check_en <= write_data[0];
        stop_en <= write_data[1];
        log_en <= write_data[2];
      end
    end
  end

endmodule
