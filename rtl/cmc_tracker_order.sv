// Stamp order over the trace and line channels.
// We keep the next stamp expected and compare it with the heads of both
// channels. A skipped stamp is detected when both heads are past it, or when
// one head waits 256 cycles with the other channel empty. After check_en
// rises we take the first stamp from the trace head, since the first event
// of an empty cache is an access and the fill of a missed LOAD can come first.
module cmc_tracker_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_en,

  // Channel heads
  input  logic        trace0_valid,
  input  logic [15:0] trace0_stamp,
  input  logic        trace1_valid,
  input  logic [15:0] trace1_stamp,
  input  logic        line_valid,
  input  logic        line_evict,
  input  logic [15:0] line_stamp,

  // Events issued this cycle
  input  logic        issue_first,
  input  logic        issue_second,

  output logic        enabled,
  output logic        synchronized,
  output logic        skip_flag,
  output logic [15:0] next_stamp,
  output logic        trace0_next,
  output logic        trace0_next1,
  output logic        trace1_next1,
  output logic        line_next,
  output logic        line_next1
);

  logic [15:0] base_stamp;
  logic [1:0]  issued;
  logic [1:0]  issued_next;
  logic [15:0] next1_stamp;
  logic [7:0]  wait_count;
  logic        trace_sync;
  logic        line_sync;
  logic        both_past;
  logic        lone_waiting;
  logic        lone_timeout;
  logic        take;
  logic        take_pending;
  logic        taken_trace;
  logic        taken_line;
  logic [15:0] taken_trace_stamp;
  logic [15:0] taken_line_stamp;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign of the difference is used
  logic [15:0] taken_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] taken_stamp;

  // Next stamp
  // The stamp register holds the stamp of the previous cycle and the number
  // of events issued since, so the late issue decision loads only two flops
  // and the adders run at the start of the next cycle.
  assign next_stamp = base_stamp + {14'd0, issued};
  assign next1_stamp = base_stamp + {13'd0, {1'b0, issued} + 3'd1};
  assign issued_next = issue_second ? 2'd2 : {1'b0, issue_first};

  // Synchronization
  // A trace head after check_en rises is issued in the same cycle, and a fill
  // at the line head waits for it. An eviction alone at the line head can't
  // follow an access, so its stamp is loaded at once and it issues in the
  // next cycle. The stamp goes straight into the stamp register, because
  // lev_ arrives too late to feed the stamp adders.
  assign trace_sync = check_en & ~synchronized & ~take_pending & trace0_valid;
  assign line_sync = check_en & ~synchronized & ~take_pending & ~trace0_valid & line_valid & line_evict;
  assign enabled = check_en & ~take_pending & (synchronized | trace_sync);

  // Head comparisons
  assign trace0_next = synchronized ? (trace0_valid & (trace0_stamp == next_stamp)) : trace_sync;
  assign trace0_next1 = synchronized & trace0_valid & (trace0_stamp == next1_stamp);
  assign trace1_next1 = trace1_valid & (trace1_stamp == (synchronized ? next1_stamp : trace0_stamp + 16'd1));
  assign line_next = synchronized & line_valid & (line_stamp == next_stamp);
  assign line_next1 = synchronized & line_valid & (line_stamp == next1_stamp);

  // Older head by signed difference, from the heads kept at the take
  assign taken_difference = taken_trace_stamp - taken_line_stamp;
  assign taken_stamp = (taken_trace & (~taken_line | taken_difference[15])) ? taken_trace_stamp : taken_line_stamp;

  // Skipped stamps
  assign both_past = check_en & synchronized & ~take_pending & trace0_valid & line_valid & ~trace0_next & ~line_next;
  assign lone_waiting = check_en & ~take_pending
                        & (synchronized ? ((trace0_valid ^ line_valid) & ~trace0_next & ~line_next)
                                        : (~trace0_valid & line_valid & ~line_evict));
  assign lone_timeout = lone_waiting & (wait_count == 8'd255);
  assign take = both_past | lone_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synchronized <= 1'b0;
      skip_flag <= 1'b0;
      wait_count <= 8'd0;
      take_pending <= 1'b0;
      base_stamp <= 16'd0;
      issued <= 2'd0;
    end else if (!check_en) begin
      synchronized <= 1'b0;
      skip_flag <= 1'b0;
      wait_count <= 8'd0;
      take_pending <= 1'b0;
      issued <= 2'd0;
    end else if (take_pending) begin
      synchronized <= 1'b1;
      skip_flag <= 1'b1;
      take_pending <= 1'b0;
      base_stamp <= taken_stamp;
      issued <= 2'd0;
    end else if (take) begin
      take_pending <= 1'b1;
      wait_count <= 8'd0;
      base_stamp <= next_stamp;
      issued <= 2'd0;
    end else if (trace_sync) begin
      synchronized <= 1'b1;
      wait_count <= 8'd0;
      base_stamp <= trace0_stamp;
      issued <= issued_next;
    end else if (line_sync) begin
      synchronized <= 1'b1;
      wait_count <= 8'd0;
      base_stamp <= line_stamp;
      issued <= 2'd0;
    end else begin
      if (issue_first) begin
        skip_flag <= 1'b0;
      end
      if (lone_waiting) begin
        wait_count <= wait_count + 8'd1;
      end else begin
        wait_count <= 8'd0;
      end
      base_stamp <= next_stamp;
      issued <= issued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_trace <= trace0_valid;
      taken_line <= line_valid;
      taken_trace_stamp <= trace0_stamp;
      taken_line_stamp <= line_stamp;
    end
  end

endmodule
