// Egress merge: pops the eight queues against the stall buffer's credit and drives the AXI4-Stream register.
module redm_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   words_written,
  output logic         out_pop,
  input  logic [511:0] gather_data,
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
  // the channel stage back and lands in the capture register six cycles after out_pop. A beat is
  // then accepted one cycle later at the earliest, so nine beats are outstanding at full rate:
  // eight in the stall buffer and one in the output register once the detector stops.
  localparam logic [3:0] CREDITS = 4'd9;

  // POP CONTROL
  logic [10:0] words_readable;
  logic [3:0]  credit_used;
  logic [3:0]  credit_plus;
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

  // The detector's ready only selects between two precomputed counts, to keep its path short.
  assign credit_plus = credit_used + {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= '0;
    end else if (accept) begin
      credit_used <= credit_plus - 4'd1;
    end else begin
      credit_used <= credit_plus;
    end
  end

  assign idle = credit_used == 4'd0;

  // TAGS IN FLIGHT
  logic [6:0]  flight_valid;
  logic [24:0] flight_tag [7];

  assign flight_valid[0] = out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid[6:1] <= '0;
    end else begin
      flight_valid[6:1] <= flight_valid[5:0];
    end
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
  logic         arrive;
  logic [536:0] arrive_beat;
  logic [536:0] buffer_entry [8];
  logic [7:0]   buffer_clk;
  logic [2:0]   buffer_write;
  logic [2:0]   buffer_read;
  logic [3:0]   buffer_count;
  logic         buffer_empty;
  logic         buffer_push;
  logic         buffer_pull;
  logic [536:0] buffer_head;

  assign arrive       = flight_valid[6];
  assign arrive_beat  = {flight_tag[6], gather_data};
  assign buffer_empty = buffer_count == 4'd0;
  assign buffer_head  = buffer_entry[buffer_read];

  // Every arriving beat is written at the write pointer, which moves only when the beat stays.
  // This keeps the detector's ready out of the clock gate enables.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    redm_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive && buffer_write == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[e])
    );

    logic [536:0] stored;

    always_ff @(posedge buffer_clk[e]) begin
      stored <= arrive_beat;
    end

    assign buffer_entry[e] = stored;
  end

  // OUTPUT REGISTER
  logic         out_valid;
  logic         out_load;
  logic [536:0] out_beat;

  assign out_load    = !out_valid || egr_tready;
  assign accept      = out_valid && egr_tready;
  assign buffer_pull = out_load && !buffer_empty;
  assign buffer_push = arrive && !(out_load && buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= !buffer_empty || arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat <= buffer_empty ? arrive_beat : buffer_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (buffer_pull) begin
        buffer_read <= buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + {3'd0, buffer_push} - {3'd0, buffer_pull};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && buffer_push) begin
      assert (buffer_count != 4'd8 || buffer_pull);
    end
    if (rst_n) begin
      assert (credit_used <= CREDITS);
    end
  end

  assign egr_tvalid = out_valid;
  assign egr_tdata  = out_beat[511:0];
  assign egr_tuser  = out_beat[535:512];
  assign egr_tlast  = out_beat[536];

endmodule
