// Core-domain registers.
// A bridge request to ID, ECC_INJ or a counter is answered at the next edge, and every other
// address in 0x000 to 0x0FF is passed to the tracker on csr_, which answers it with csr_ack.
// A CNTi_LO read keeps bits 47:32 of the same counter value for CNTi_HI. ECC_INJ, once armed,
// goes with the first FILL issued to a bank. At most one FILL issues in a slot.
module cmc_registers
  import cmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request_valid,
  input  logic             request_write,
  input  logic [11:2]      request_address,
  input  logic [31:0]      request_wdata,
  output logic             response_valid,
  output logic             response_error,
  output logic [31:0]      response_rdata,
  output logic             busy,

  output logic             csr_valid,
  output logic             csr_write,
  output logic [5:0]       csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic             csr_ack,
  input  logic             csr_error,
  input  logic [31:0]      csr_rdata,

  input  logic [7:0][47:0] count,

  input  logic             fill_issued,
  output logic [1:0]       inject_way,
  output logic [6:0]       inject_a,
  output logic [6:0]       inject_b
);

  localparam logic [31:0] ID_VALUE = 32'h434D_4301;

  logic             is_id;
  logic             is_ecc_inject;
  logic             is_counter;
  logic             is_tracker;
  logic [2:0]       counter_index;
  logic             counter_high;
  logic             local_error;
  logic [31:0]      local_rdata;
  logic [47:0]      selected_count;
  logic [31:0]      count_low;
  logic [15:0]      count_high;
  logic             tracker_pending;

  logic [7:0][15:0] snapshot;

  logic [5:0]       bit_a;
  logic             enable_a;
  logic [5:0]       bit_b;
  logic             enable_b;
  logic [1:0]       way;
  logic             armed;
  logic [31:0]      ecc_inject_value;

  // Address decode
  assign is_id = (request_address == 10'h000);
  assign is_ecc_inject = (request_address == 10'h003);
  assign is_counter = (request_address[11:6] == 6'b000100);
  assign is_tracker = (request_address[11:8] == 4'h0) && !is_id && !is_ecc_inject;
  assign counter_index = request_address[5:3];
  assign counter_high = request_address[2];
  assign local_error = !is_id && !is_ecc_inject && !is_counter;
  assign selected_count = count[counter_index];
  assign count_low = selected_count[31:0];
  assign count_high = selected_count[47:32];

  assign ecc_inject_value = {armed, 13'd0, way, 1'b0, enable_b, bit_b, 1'b0, enable_a, bit_a};

  always_comb begin
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_ecc_inject) begin
      local_rdata = ecc_inject_value;
    end else if (is_counter && counter_high) begin
      local_rdata = {16'd0, snapshot[counter_index]};
    end else if (is_counter) begin
      local_rdata = count_low;
    end else begin
      local_rdata = 32'd0;
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      csr_valid <= 1'b0;
      tracker_pending <= 1'b0;
    end else begin
      response_valid <= (request_valid && !is_tracker) || (tracker_pending && csr_ack);
      csr_valid <= request_valid && is_tracker;
      if (request_valid && is_tracker) begin
        tracker_pending <= 1'b1;
      end else if (csr_ack) begin
        tracker_pending <= 1'b0;
      end
    end
  end

  assign busy = tracker_pending;

  always_ff @(posedge clk) begin
    if (request_valid && is_tracker) begin
      csr_write <= request_write;
      csr_addr <= request_address[7:2];
      csr_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && !is_tracker) begin
      response_rdata <= local_rdata;
      response_error <= local_error;
    end else if (tracker_pending && csr_ack) begin
      response_rdata <= csr_rdata;
      response_error <= csr_error;
    end
  end

  // Counter high word snapshots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (request_valid && !request_write && is_counter && !counter_high) begin
      snapshot[counter_index] <= count_high;
    end
  end

  // ECC injection. A register write in the same cycle as a FILL wins over the disarm.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_a <= 6'd0;
      enable_a <= 1'b0;
      bit_b <= 6'd0;
      enable_b <= 1'b0;
      way <= 2'd0;
      armed <= 1'b0;
    end else if (request_valid && request_write && is_ecc_inject) begin
      bit_a <= request_wdata[5:0];
      enable_a <= request_wdata[6];
      bit_b <= request_wdata[13:8];
      enable_b <= request_wdata[14];
      way <= request_wdata[17:16];
      armed <= request_wdata[31];
    end else if (fill_issued) begin
      armed <= 1'b0;
    end
  end

  // Fields for the banks
  // Flops that are zero unless ECC_INJ is armed, so that every bank takes them straight from
  // a register and applies them to the row write of a FILL that it receives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_way <= 2'd0;
      inject_a <= 7'd0;
      inject_b <= 7'd0;
    end else if (request_valid && request_write && is_ecc_inject) begin
      inject_way <= request_wdata[31] ? request_wdata[17:16] : 2'd0;
      inject_a <= request_wdata[31] ? request_wdata[6:0] : 7'd0;
      inject_b <= request_wdata[31] ? request_wdata[14:8] : 7'd0;
    end else if (fill_issued) begin
      inject_way <= 2'd0;
      inject_a <= 7'd0;
      inject_b <= 7'd0;
    end
  end

endmodule
