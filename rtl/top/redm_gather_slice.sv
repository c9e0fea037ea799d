// Stall buffer slice: the eight stall entries of one partition's 64 queue bits, kept in the
// channel beside that partition. The egress merge sends the next values of its arrival flag and
// buffer pointers, and each slice registers its own copy of them, so that the only wires that
// leave the channel are the 64 bits of the beat that the merge loads next.
module redm_gather_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [63:0] arrive_data,   // the partition's capture register
  input  logic        arrive_next,   // next value of the merge's arrival flag
  input  logic [2:0]  write_next,    // next value of the merge's write pointer
  input  logic [2:0]  read_next,     // next value of the merge's read pointer
  input  logic        empty_next,    // next value of the merge's empty flag
  output logic [63:0] head_data      // the arriving beat when the buffer is empty, else the oldest
);

  // POINTER COPIES
  // The copies equal the merge's own registers in every cycle, reset included, since their
  // inputs are the merge's next values. The keep attribute stops synthesis from merging the
  // eight copies into one, which would bring the pointers' fan-out back across the die.
  logic       arrive;
  logic [2:0] write;
  logic [2:0] read;
  logic       empty;

  (* keep *)
  always_ff @(posedge clk) begin
    arrive <= arrive_next;
    write  <= write_next;
    read   <= read_next;
    empty  <= empty_next;
  end

  // ENTRIES
  // Every arriving beat is written at the write pointer, which moves only when the beat stays.
  logic [7:0]  entry_clk;
  logic [63:0] entry [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    redm_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive && write == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= arrive_data;
    end

    assign entry[e] = stored;
  end

  assign head_data = empty ? arrive_data : entry[read];

endmodule
