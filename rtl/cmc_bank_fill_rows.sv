// Fill-row buffer and tag row write data
//
// A primary miss parks the tag row that its fill will write, and a FILL_READ loads the
// row of a fill that found no free entry into the scratch entry. A FILL in the crossbar
// register takes the entry of its set and way, puts its own tag's code word into its
// way, applies the ECC injection flips, and that row goes to the tag macro at E3. The
// same row replaces the row of every other entry of that set, so that a parked row
// always matches the macro apart from its own way.
module cmc_bank_fill_rows (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  input  logic [5:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [33:0]  fill_tag,
  input  logic [1:0]   inject_way,
  input  logic [6:0]   inject_a,
  input  logic [6:0]   inject_b,
  output logic [163:0] write_row,
  input  logic         park,
  input  logic         scratch,
  input  logic [5:0]   load_set,
  input  logic [1:0]   load_way,
  input  logic [163:0] read_row,
  output logic         load_written
);

  // Entries 0 to 3 hold parked rows, entry 4 is the FILL_READ scratch row
  localparam int SCRATCH = 4;

  logic [4:0]         entry_valid;
  logic [4:0][5:0]    entry_set;
  logic [4:0][1:0]    entry_way;
  logic [4:0][163:0]  entry_row;

  // Entry of the FILL, scratch first
  logic [4:0] fill_hit;
  logic [4:0] fill_select;

  for (genvar entry = 0; entry < 5; entry++) begin : hits
    assign fill_hit[entry] = entry_valid[entry] && entry_set[entry] == fill_set && entry_way[entry] == fill_way;
  end

  assign fill_select[SCRATCH] = fill_hit[SCRATCH];
  assign fill_select[0] = fill_hit[0] && !fill_hit[SCRATCH];
  assign fill_select[1] = fill_hit[1] && !fill_hit[SCRATCH] && !fill_hit[0];
  assign fill_select[2] = fill_hit[2] && !fill_hit[SCRATCH] && !(|fill_hit[1:0]);
  assign fill_select[3] = fill_hit[3] && !fill_hit[SCRATCH] && !(|fill_hit[2:0]);

  logic [163:0] base_row;

  always_comb begin
    base_row = '0;
    for (int entry = 0; entry < 5; entry++) begin
      base_row = base_row | ({164{fill_select[entry]}} & entry_row[entry]);
    end
  end

  // Row to write
  logic [40:0] fill_code;
  logic [40:0] inject_flips;

  cmc_bank_ecc_encode u_encode (
    .tag  (fill_tag),
    .code (fill_code)
  );

  always_comb begin
    for (int position = 0; position < 41; position++) begin
      inject_flips[position] = (inject_a[6] && inject_a[5:0] == 6'(position)) || (inject_b[6] && inject_b[5:0] == 6'(position));
    end
  end

  for (genvar way = 0; way < 4; way++) begin : ways
    logic [40:0] code;
    assign code = fill_way == 2'(way) ? fill_code : base_row[41*way +: 41];
    assign write_row[41*way +: 41] = inject_way == 2'(way) ? code ^ inject_flips : code;
  end

  // The macro powers up with arbitrary contents and a reset does not clear it, so a set
  // counts as unwritten until its first FILL. An unwritten row is parked as zero code
  // words, and the bank ignores its ECC result.
  logic [63:0] set_written;

  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if (!rst_n) begin
        set_written[set] <= 1'b0;
      end
      else if (fill_valid && fill_set == 6'(set)) begin
        set_written[set] <= 1'b1;
      end
    end
  end

  assign load_written = set_written[load_set];

  // Entry loads
  logic         write_same_set;
  logic [163:0] load_row;
  logic [3:0]   park_available;
  logic [4:0]   load;
  logic [4:0]   update;
  logic [4:0]   free;

  assign write_same_set = fill_valid && fill_set == load_set;
  assign load_row = write_same_set ? write_row : {164{load_written}} & read_row;

  for (genvar entry = 0; entry < 5; entry++) begin : updates
    assign update[entry] = fill_valid && entry_valid[entry] && entry_set[entry] == fill_set;
    assign free[entry] = fill_valid && fill_select[entry];
  end

  assign park_available = ~entry_valid[3:0];

  assign load[0] = park && park_available[0];
  assign load[1] = park && park_available[1] && !park_available[0];
  assign load[2] = park && park_available[2] && !(|park_available[1:0]);
  assign load[3] = park && park_available[3] && !(|park_available[2:0]);
  assign load[SCRATCH] = scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= load | (entry_valid & ~free);
    end
  end

  // The entries feed the tag macro's write data, so they run on the free clock with a
  // hold mux rather than behind a clock gate
  for (genvar entry = 0; entry < 5; entry++) begin : entries
    logic [5:0]   set;
    logic [1:0]   way;
    logic [163:0] row;

    always_ff @(posedge clk) begin
      if (load[entry]) begin
        set <= load_set;
        way <= load_way;
        row <= load_row;
      end
      else if (update[entry]) begin
        row <= write_row;
      end
    end

    assign entry_set[entry] = set;
    assign entry_way[entry] = way;
    assign entry_row[entry] = row;
  end

endmodule
