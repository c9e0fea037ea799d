// Egress merge: pops the eight queues against the stall buffer's credit and drives the AXI4-Stream register.
// The stall buffer's data entries stand in eight slices beside the partitions (redm_gather_slice);
// the merge keeps the tag entries and the pointers, and sends each slice their next values.
module redm_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   words_written,
  output logic         out_pop,
  input  logic [511:0] gather_head,    // from the slices: the arriving beat, or the oldest stored
  output logic         slice_arrive_next,
  output logic [2:0]   slice_write_next,
  output logic [2:0]   slice_read_next,
  output logic         slice_empty_next,
  input  logic         tag_valid,
  input  logic [23:0]  tag_user,
  input  logic         tag_last,
  output logic         tag_pop,
  output logic [511:0] egr_tdata,
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic         egr_tlast,
  output logic [23:0]  egr_tuser,
  output logic         idle
);

  // A pop leaves out_pop, crosses the channel stage, waits three cycles in the partition, crosses
  // the channel stage back and lands in the capture register six cycles after out_pop. The beat is
  // presented one cycle later at the earliest, and its credit comes back one cycle after it is
  // accepted, so ten beats are outstanding at full rate: eight in the stall buffer and two in the
  // output registers.
  localparam logic [3:0] CREDITS = 4'd10;

  // POP CONTROL
  logic [10:0] words_readable;
  logic [3:0]  credit_used;
  logic        pop;
  logic        accept;

  assign pop     = (words_readable != 11'd0) && (credit_used != CREDITS) && tag_valid;
  assign tag_pop = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_readable <= '0;
      out_pop        <= 1'b0;
    end else begin
      words_readable <= words_readable + {7'd0, words_written} - {10'd0, pop};
      out_pop        <= pop;
    end
  end

  // The detector's ready is registered before it returns the credit, to keep its path short.
  logic accept_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_seen <= 1'b0;
      credit_used <= '0;
    end else begin
      accept_seen <= accept;
      credit_used <= credit_used + {3'd0, pop} - {3'd0, accept_seen};
    end
  end

  assign idle = credit_used == 4'd0;

  // TAGS IN FLIGHT
  logic [6:0]       flight_valid;
  logic [6:0][24:0] flight_tag;     // packed, so that synthesis keeps the RTL's flop names

  assign flight_valid[0] = out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid[5:1] <= '0;
    end else begin
      flight_valid[5:1] <= flight_valid[4:0];
    end
  end

  // The arrival flag's next value also goes to the slices' copies. This register and the
  // pointers below keep their own flops, which synthesis would otherwise merge with a slice's
  // copy on the far side of the die.
  assign slice_arrive_next = rst_n && flight_valid[5];

  (* keep *)
  always_ff @(posedge clk) begin
    flight_valid[6] <= slice_arrive_next;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      flight_tag[0] <= {tag_last, tag_user};
    end
    for (int k = 1; k < 7; k++) begin
      flight_tag[k] <= flight_tag[k-1];
    end
  end

  // STALL BUFFER
  // Here only the tags; the data entries are in the slices, which hand over gather_head.
  logic         arrive;
  logic [24:0]  buffer_entry [8];
  logic [7:0]   buffer_clk;
  logic [2:0]   buffer_write;
  logic [2:0]   buffer_read;
  logic [3:0]   buffer_count;
  logic [3:0]   count_next;
  logic         buffer_empty;
  logic         buffer_push;
  logic         buffer_pull;
  logic [24:0]  tag_head;

  assign arrive       = flight_valid[6];
  assign buffer_empty = buffer_count == 4'd0;
  assign tag_head     = buffer_empty ? flight_tag[6] : buffer_entry[buffer_read];

  // Every arriving beat is written at the write pointer, which moves only when the beat stays.
  // This keeps the detector's ready out of the clock gate enables.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    redm_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive && buffer_write == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[e])
    );

    logic [24:0] stored;

    always_ff @(posedge buffer_clk[e]) begin
      stored <= flight_tag[6];
    end

    assign buffer_entry[e] = stored;
  end

  // OUTPUT REGISTERS
  // Two registers take turns on the port. A free register is loaded without looking at the
  // detector's ready, which then steers only the head pointer and the valid flags.
  logic [1:0]   slot_valid;
  logic [1:0]   slot_clk;
  logic [536:0] slot_beat [2];
  logic [536:0] slot_next;
  logic         head;                   // register on the port
  logic         tail;                   // register loaded next
  logic         load;

  assign load        = !slot_valid[tail] && (arrive || !buffer_empty);
  assign accept      = slot_valid[head] && egr_tready;
  assign buffer_pull = load && !buffer_empty;
  assign buffer_push = arrive && !(load && buffer_empty);
  assign slot_next   = {tag_head, gather_head};

  for (genvar s = 0; s < 2; s++) begin : g_slot
    redm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && tail == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [536:0] beat;

    always_ff @(posedge slot_clk[s]) begin
      beat <= slot_next;
    end

    assign slot_beat[s] = beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (load && tail == 1'(s)) begin
        slot_valid[s] <= 1'b1;
      end else if (accept && head == 1'(s)) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      head <= head ^ accept;
      tail <= tail ^ load;
    end
  end

  // The pointers' next values, reset included, also go to the slices' copies.
  assign slice_write_next = rst_n ? buffer_write + {2'd0, buffer_push} : 3'd0;
  assign slice_read_next  = rst_n ? buffer_read + {2'd0, buffer_pull} : 3'd0;
  assign count_next       = rst_n ? buffer_count + {3'd0, buffer_push} - {3'd0, buffer_pull} : 4'd0;
  assign slice_empty_next = count_next == 4'd0;

  (* keep *)
  always_ff @(posedge clk) begin
    buffer_write <= slice_write_next;
    buffer_read  <= slice_read_next;
    buffer_count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (rst_n && buffer_push) begin
      assert (buffer_count != 4'd8 || buffer_pull);
    end
    if (rst_n) begin
      assert (credit_used <= CREDITS);
    end
  end

  assign egr_tvalid = slot_valid[head];
  assign egr_tdata  = slot_beat[head][511:0];
  assign egr_tuser  = slot_beat[head][535:512];
  assign egr_tlast  = slot_beat[head][536];

endmodule
