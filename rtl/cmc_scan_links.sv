// Scan links between the partitions' chains
// The 20 partition chains join into the seven core_clk chains from west to east, in the order in
// which the partitions stand: the tracker's four, then those of u_bank0 to u_bank3. Every
// partition chain output passes a lockup latch, open while clk is low, so the next stage captures
// it half a cycle later whatever the skew between the two partitions' clock trees. The top's own
// flops are stitched after chain_end on the placed database, so every chain ends on a top flop.
module cmc_scan_links (
  input  logic       clk,
  input  logic [6:0] scan_in,
  input  logic [3:0] tracker_scan_out,
  input  logic [3:0] bank_scan_out [4],
  output logic [3:0] tracker_scan_in,
  output logic [3:0] bank_scan_in [4],
  output logic [6:0] chain_end
);

  // Lockup latches on the kit's cell, which synthesis keeps as it stands
  logic [3:0] tracker_latched;
  logic [3:0] bank_latched [4];

  for (genvar chain = 0; chain < 4; chain++) begin : g_tracker_lockup
    DLLx1_ASAP7_75t_R u_latch (
      .CLK (clk),
      .D   (tracker_scan_out[chain]),
      .Q   (tracker_latched[chain])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar chain = 0; chain < 4; chain++) begin : g_lockup
      DLLx1_ASAP7_75t_R u_latch (
        .CLK (clk),
        .D   (bank_scan_out[bank][chain]),
        .Q   (bank_latched[bank][chain])
      );
    end
  end

  // Partition chains to core chains
  // A tracker chain has about 1,750 stages and a bank chain about 1,270, so
  // the tracker's last two chains share a core chain with u_bank0's first.
  // The top's flops then level the chains on the placed database.

  // Chain 0: tracker 0 and 1
  assign tracker_scan_in[0] = scan_in[0];
  assign tracker_scan_in[1] = tracker_latched[0];
  assign chain_end[0] = tracker_latched[1];

  // Chain 1: tracker 2 and 3, bank 0 chain 0
  assign tracker_scan_in[2] = scan_in[1];
  assign tracker_scan_in[3] = tracker_latched[2];
  assign bank_scan_in[0][0] = tracker_latched[3];
  assign chain_end[1] = bank_latched[0][0];

  // Chain 2: bank 0, chains 1 to 3
  assign bank_scan_in[0][1] = scan_in[2];
  assign bank_scan_in[0][2] = bank_latched[0][1];
  assign bank_scan_in[0][3] = bank_latched[0][2];
  assign chain_end[2] = bank_latched[0][3];

  // Chain 3: bank 1, chains 0 to 2
  assign bank_scan_in[1][0] = scan_in[3];
  assign bank_scan_in[1][1] = bank_latched[1][0];
  assign bank_scan_in[1][2] = bank_latched[1][1];
  assign chain_end[3] = bank_latched[1][2];

  // Chain 4: bank 1 chain 3, bank 2 chains 0 and 1
  assign bank_scan_in[1][3] = scan_in[4];
  assign bank_scan_in[2][0] = bank_latched[1][3];
  assign bank_scan_in[2][1] = bank_latched[2][0];
  assign chain_end[4] = bank_latched[2][1];

  // Chain 5: bank 2 chains 2 and 3, bank 3 chain 0
  assign bank_scan_in[2][2] = scan_in[5];
  assign bank_scan_in[2][3] = bank_latched[2][2];
  assign bank_scan_in[3][0] = bank_latched[2][3];
  assign chain_end[5] = bank_latched[3][0];

  // Chain 6: bank 3, chains 1 to 3
  assign bank_scan_in[3][1] = scan_in[6];
  assign bank_scan_in[3][2] = bank_latched[3][1];
  assign bank_scan_in[3][3] = bank_latched[3][2];
  assign chain_end[6] = bank_latched[3][3];

endmodule
