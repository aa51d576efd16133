// Trace input queue: four record slots that the trace ports write directly
module cmc_tracker_queue
  import cmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       trace_valid,
  input  logic [383:0]     trace_record,
  output logic             trace_ready,
  input  logic [1:0]       consume,
  output logic [1:0]       head_valid,
  output logic [REC_W-1:0] head0_record,
  output logic             head0_lane,
  output logic [REC_W-1:0] head1_record,
  output logic             head1_lane
);

  logic [REC_W-1:0] slot_record [4];
  logic [3:0]       slot_lane;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;
  logic             take0;
  logic             take1;
  logic [1:0]       arrivals;
  logic [2:0]       count_next;
  logic [2:0]       count_left;
  logic             ready_next;
  logic [1:0]       second_pointer;
  logic [3:0]       slot_load;
  logic [3:0]       slot_first;
  logic [3:0]       slot_clock;

  assign take0 = trace_ready & trace_valid[0];
  assign take1 = trace_ready & trace_valid[1];
  assign arrivals = {1'b0, take0} + {1'b0, take1};
  assign second_pointer = write_pointer + 2'd1;

  // Slot writes
  // A lone lane 1 record goes to the first free slot, so the queue never has
  // holes. Both free slots at the write pointer load in every cycle in which
  // trace_ready is high, and a slot loaded without a record is not counted.
  // Each slot keeps both lanes' records and a lane flag, so trace_valid only
  // steers the flag. Steering the record itself fanned trace_valid out to 768
  // mux selects and missed its input budget by 47 ps after the clock tree,
  // and a clock-gate enable that waits for trace_valid missed the gate's
  // early clock.

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_first[slot] = (write_pointer == 2'(slot));
    assign slot_load[slot] = trace_ready & (slot_first[slot] | (second_pointer == 2'(slot)));

    cmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    logic [REC_W-1:0] record_lane0;
    logic [REC_W-1:0] record_lane1;
    logic             lane;

    always_ff @(posedge slot_clock[slot]) begin
      record_lane0 <= trace_record[191:0];
      record_lane1 <= trace_record[383:192];
      lane <= ~(slot_first[slot] & take0);
    end

    assign slot_record[slot] = lane ? record_lane1 : record_lane0;
    assign slot_lane[slot] = lane;
  end

  // Pointers and ready
  // The issue stage decides consume late and trace_valid arrives late, so the
  // three arrival cases are prepared from consume and trace_valid picks one.
  assign count_left = count - {1'b0, consume};
  assign count_next = (take0 & take1) ? count_left + 3'd2 : ((take0 | take1) ? count_left + 3'd1 : count_left);
  assign ready_next = (take0 & take1) ? (count_left == 3'd0) : ((take0 | take1) ? (count_left <= 3'd1) : (count_left <= 3'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      trace_ready <= 1'b0;
    end else begin
      read_pointer <= read_pointer + consume;
      write_pointer <= write_pointer + arrivals;
      count <= count_next;
      trace_ready <= ready_next;
    end
  end

  // Two oldest records
  assign head_valid[0] = (count != 3'd0);
  assign head_valid[1] = (count > 3'd1);
  assign head0_record = slot_record[read_pointer];
  assign head0_lane = slot_lane[read_pointer];
  assign head1_record = slot_record[read_pointer + 2'd1];
  assign head1_lane = slot_lane[read_pointer + 2'd1];

endmodule
