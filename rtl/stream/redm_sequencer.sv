// Walks the grid word positions of a symbol and dispatches the grid reads with their covering allocations.
module redm_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            seq_list_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]     seq_list_data,  // the allocation index in [3:0] is not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            seq_start,
  input  logic [3:0]      seq_symbol,
  input  logic            seq_dmrs,
  output logic            seq_done,
  input  logic            gold_valid,
  input  logic [7:0]      gold_bits,
  output logic            gold_credit,
  input  logic [9:0]      head_base,
  input  logic            pop,
  output logic            walk_start,
  output logic            dispatch_read,
  output logic            dispatch_step,
  output logic [9:0]      dispatch_addr,
  output logic            dispatch_dmrs,
  output logic [7:0]      dispatch_gold,
  output logic [3:0]      dispatch_count,
  output logic [3:0][2:0] dispatch_select,
  output logic [3:0]      dispatch_emit,
  output logic [3:0]      dispatch_store,
  output logic [3:0]      dispatch_pair,
  output logic [3:0][1:0] dispatch_prev
);

  localparam logic [9:0] LAST_WORD = 10'd818;
  localparam logic [9:0] PRB_LIMIT = 10'd273;

  // PORT REGISTERS
  logic        list_valid;
  logic [39:4] list_data;
  logic        start;
  logic [3:0]  start_symbol;
  logic        start_dmrs;
  logic        gold_push;
  logic [7:0]  gold_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      start      <= 1'b0;
      gold_push  <= 1'b0;
    end else begin
      list_valid <= seq_list_valid;
      start      <= seq_start;
      gold_push  <= gold_valid;
    end
  end

  always_ff @(posedge clk) begin
    list_data    <= seq_list_data[39:4];
    start_symbol <= seq_symbol;
    start_dmrs   <= seq_dmrs;
    gold_in      <= gold_bits;
  end

  assign walk_start = start;

  // LIST COPY
  // Positions 0 to 15 arrive in consecutive cycles and shift down, so position 0 ends in
  // entry 0. The end PRB is clipped to the carrier here, once per table.
  logic [8:0]  list_start;
  logic [8:0]  list_count;
  logic [9:0]  list_sum;
  logic [8:0]  list_end;
  logic        list_live;
  logic        list_clk;

  assign list_start = list_data[12:4];
  assign list_count = list_data[21:13];
  assign list_sum   = {1'b0, list_start} + {1'b0, list_count};
  assign list_end   = (list_sum > PRB_LIMIT) ? PRB_LIMIT[8:0] : list_sum[8:0];
  assign list_live  = list_data[39] & (list_count != 9'd0);

  logic [8:0]  entry_start [16];
  logic [8:0]  entry_end   [16];
  logic [2:0]  entry_select [16];  // {scid, port}
  logic [13:0] entry_mask  [16];
  logic        entry_live  [16];

  redm_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_valid),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int e = 0; e < 15; e++) begin
      entry_start[e]  <= entry_start[e + 1];
      entry_end[e]    <= entry_end[e + 1];
      entry_select[e] <= entry_select[e + 1];
      entry_mask[e]   <= entry_mask[e + 1];
      entry_live[e]   <= entry_live[e + 1];
    end
    entry_start[15]  <= list_start;
    entry_end[15]    <= list_end;
    entry_select[15] <= list_data[24:22];
    entry_mask[15]   <= list_data[38:25];
    entry_live[15]   <= list_live;
  end

  // GOLD FIFO
  // Holds the eight positions that the credit loop lets the top send ahead.
  logic [7:0] gold_fifo [8];
  logic [2:0] gold_write;
  logic [2:0] gold_read;
  logic [3:0] gold_count;
  logic       gold_take;
  logic       gold_ready;

  assign gold_ready = gold_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gold_write  <= '0;
      gold_read   <= '0;
      gold_count  <= '0;
      gold_credit <= 1'b0;
    end else begin
      gold_credit <= gold_take;
      if (gold_push) begin
        gold_write <= gold_write + 3'd1;
      end
      if (gold_take) begin
        gold_read <= gold_read + 3'd1;
      end
      if (gold_push & ~gold_take) begin
        gold_count <= gold_count + 4'd1;
      end else if (~gold_push & gold_take) begin
        gold_count <= gold_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gold_push) begin
      gold_fifo[gold_write] <= gold_in;
    end
  end

  // WALK SETUP
  logic        walk_dmrs;
  logic [15:0] in_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_dmrs <= 1'b0;
    end else if (start) begin
      walk_dmrs <= start_dmrs;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int e = 0; e < 16; e++) begin
        logic [15:0] mask_bits;
        mask_bits    = {2'b00, entry_mask[e]};
        in_symbol[e] <= entry_live[e] & mask_bits[start_symbol];
      end
    end
  end

  // WORD POSITION
  // The PRB counter and the word phase within the PRB walk with the position, so coverage
  // is tracked per entry by equality tests at each PRB boundary.
  logic        w0_valid;
  logic [9:0]  w0_word;
  logic        w0_prb_odd;
  logic [8:0]  w0_prb_next;
  logic [1:0]  w0_phase;
  logic [9:0]  w0_addr;
  logic [15:0] active;
  logic [15:0] end_hit;
  logic [15:0] enter;
  logic        w0_final;
  logic        ready1;

  assign w0_final = w0_word == LAST_WORD;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      end_hit[e] = w0_prb_next == entry_end[e];
      enter[e]   = (w0_prb_next == entry_start[e]) | (active[e] & ~end_hit[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_valid <= 1'b0;
    end else if (start) begin
      w0_valid <= 1'b1;
    end else if (w0_valid & ready1 & w0_final) begin
      w0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      w0_word     <= '0;
      w0_prb_odd  <= 1'b0;
      w0_prb_next <= 9'd1;
      w0_phase    <= 2'd0;
      w0_addr     <= head_base;
      for (int e = 0; e < 16; e++) begin
        active[e] <= entry_start[e] == 9'd0;
      end
    end else if (w0_valid & ready1) begin
      w0_word <= w0_word + 10'd1;
      w0_addr <= w0_addr + 10'd1;
      if (w0_phase == 2'd2) begin
        w0_phase    <= 2'd0;
        w0_prb_odd  <= ~w0_prb_odd;
        w0_prb_next <= w0_prb_next + 9'd1;
        active      <= enter;
      end else begin
        w0_phase <= w0_phase + 2'd1;
      end
    end
  end

  // ENTRY FLAGS
  // odd: the word's offset from the entry's first word is odd. last: the entry's last word.
  logic        w1_valid;
  logic [15:0] w1_cover;
  logic [15:0] w1_odd;
  logic [15:0] w1_last;
  logic [9:0]  w1_addr;
  logic        w1_final;
  logic        ready2;

  assign ready1 = ~w1_valid | ready2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else if (ready1) begin
      w1_valid <= w0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready1) begin
      w1_addr  <= w0_addr;
      w1_final <= w0_final;
      for (int e = 0; e < 16; e++) begin
        w1_cover[e] <= active[e] & in_symbol[e];
        w1_odd[e]   <= w0_prb_odd ^ w0_phase[0] ^ entry_start[e][0];
        w1_last[e]  <= (w0_phase == 2'd2) & end_hit[e];
      end
    end
  end

  // COVER SET
  // Rank of each covering entry in list order, as a saturating count kept in thermometer
  // code (bit k-1 set for a count of at least k). Groups of four keep the prefix shallow.
  function automatic logic [3:0] merge(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    for (int k = 1; k <= 4; k++) begin
      sum[k - 1] = a[k - 1] | b[k - 1];
      for (int i = 1; i < k; i++) begin
        sum[k - 1] = sum[k - 1] | (a[i - 1] & b[k - i - 1]);
      end
    end
    return sum;
  endfunction

  logic [3:0]       group_total [4];
  logic [3:0]       group_prefix [4];
  logic [3:0]       local_rank [16];
  logic [3:0]       rank [16];
  logic [15:0]      slot_hit [4];
  logic [3:0]       slot_valid;
  logic [3:0][3:0]  slot_entry;
  logic [3:0][2:0]  slot_select;
  logic [3:0]       slot_odd;
  logic [3:0]       slot_last;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] local_count;
      local_count = '0;
      for (int i = 0; i < 4; i++) begin
        local_rank[4 * g + i] = local_count;
        local_count     = merge(local_count, {3'b000, w1_cover[4 * g + i]});
      end
      group_total[g] = local_count;
    end
    group_prefix[0] = '0;
    group_prefix[1] = group_total[0];
    group_prefix[2] = merge(group_total[0], group_total[1]);
    group_prefix[3] = merge(group_prefix[2], group_total[2]);
    for (int e = 0; e < 16; e++) begin
      rank[e] = merge(group_prefix[e / 4], local_rank[e]);
    end
    for (int e = 0; e < 16; e++) begin
      slot_hit[0][e] = w1_cover[e] & ~rank[e][0];
      slot_hit[1][e] = w1_cover[e] & rank[e][0] & ~rank[e][1];
      slot_hit[2][e] = w1_cover[e] & rank[e][1] & ~rank[e][2];
      slot_hit[3][e] = w1_cover[e] & rank[e][2] & ~rank[e][3];
    end
    for (int k = 0; k < 4; k++) begin
      slot_valid[k]  = |slot_hit[k];
      slot_entry[k]  = '0;
      slot_select[k] = '0;
      slot_odd[k]    = |(slot_hit[k] & w1_odd);
      slot_last[k]   = |(slot_hit[k] & w1_last);
      for (int e = 0; e < 16; e++) begin
        if (slot_hit[k][e]) begin
          slot_entry[k]  = slot_entry[k] | 4'(e);
          slot_select[k] = slot_select[k] | entry_select[e];
        end
      end
    end
  end

  logic            w2_valid;
  logic [3:0]      w2_slot_valid;
  logic [3:0][3:0] w2_entry;
  logic [3:0][2:0] w2_select;
  logic [3:0]      w2_odd;
  logic [3:0]      w2_last;
  logic [9:0]      w2_addr;
  logic            w2_final;
  logic            ready3;

  assign ready2 = ~w2_valid | ready3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else if (ready2) begin
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready2) begin
      w2_slot_valid <= slot_valid;
      w2_entry      <= slot_entry;
      w2_select     <= slot_select;
      w2_odd        <= slot_odd;
      w2_last       <= slot_last;
      w2_addr       <= w1_addr;
      w2_final      <= w1_final;
    end
  end

  // WORD COUNT
  // Data: two queue words per covering allocation. DMRS: an allocation's even word waits
  // for the next one, except its last word, which goes alone.
  logic [3:0] slot_emit;
  logic [3:0] slot_store;
  logic [3:0] data_count;
  logic [3:0] dmrs_count;

  always_comb begin
    slot_emit  = w2_slot_valid & (w2_odd | w2_last);
    slot_store = w2_slot_valid & ~w2_odd & ~w2_last;
    dmrs_count = '0;
    for (int k = 0; k < 4; k++) begin
      dmrs_count = dmrs_count + {3'd0, slot_emit[k]};
    end
    if (w2_slot_valid[3]) begin
      data_count = 4'd8;
    end else if (w2_slot_valid[2]) begin
      data_count = 4'd6;
    end else if (w2_slot_valid[1]) begin
      data_count = 4'd4;
    end else if (w2_slot_valid[0]) begin
      data_count = 4'd2;
    end else begin
      data_count = 4'd0;
    end
  end

  logic            w3_valid;
  logic            w3_cover;
  logic [3:0]      w3_count;
  logic [3:0]      w3_slot_valid;
  logic [3:0][3:0] w3_entry;
  logic [3:0][2:0] w3_select;
  logic [3:0]      w3_odd;
  logic [3:0]      w3_emit;
  logic [3:0]      w3_store;
  logic [9:0]      w3_addr;
  logic            w3_final;
  logic            fire;

  assign ready3 = ~w3_valid | fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
    end else if (ready3) begin
      w3_valid <= w2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready3) begin
      w3_cover      <= w2_slot_valid[0];
      w3_count      <= walk_dmrs ? dmrs_count : data_count;
      w3_slot_valid <= w2_slot_valid;
      w3_entry      <= w2_entry;
      w3_select     <= w2_select;
      w3_odd        <= w2_odd;
      w3_emit       <= slot_emit;
      w3_store      <= slot_store;
      w3_addr       <= w2_addr;
      w3_final      <= w2_final;
    end
  end

  // DISPATCH RULE
  // Two grid words dispatched in consecutive cycles carry at most eight queue words together,
  // so their bank groups never overlap and a held word always finds its bank free. The
  // scoreboard keeps free queue space for every word dispatched and not yet popped.
  logic [3:0]  last_count;
  logic [10:0] queue_free;
  logic [10:0] queue_free_next;
  logic        space_ready;
  logic [4:0]  pair_sum;
  logic        count_fits;

  assign pair_sum   = {1'b0, last_count} + {1'b0, w3_count};
  assign count_fits = pair_sum <= 5'd8;
  assign fire       = w3_valid & (~walk_dmrs | gold_ready) & ((w3_count == 4'd0) | space_ready) & count_fits;
  assign gold_take  = fire & walk_dmrs;

  assign queue_free_next = queue_free - {7'd0, fire ? w3_count : 4'd0} + {10'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_count  <= '0;
      queue_free  <= 11'd1024;
      space_ready <= 1'b1;
    end else begin
      last_count  <= fire ? w3_count : 4'd0;
      queue_free  <= queue_free_next;
      space_ready <= |queue_free_next[10:3];
    end
  end

  // PILOT PAIRING
  // The slot that each allocation held in the previous grid word of the walk, which is
  // where its pending pilot waits in the crossbar.
  logic [3:0]      last_valid;
  logic [3:0][3:0] last_entry;
  logic [3:0]      has_prev;
  logic [3:0][1:0] prev_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      has_prev[k]  = 1'b0;
      prev_slot[k] = '0;
      for (int j = 0; j < 4; j++) begin
        if (last_valid[j] & (last_entry[j] == w3_entry[k])) begin
          has_prev[k]  = 1'b1;
          prev_slot[k] = prev_slot[k] | 2'(j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
    end else if (start) begin
      last_valid <= '0;
    end else if (fire & w3_cover) begin
      last_valid <= w3_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fire & w3_cover) begin
      last_entry <= w3_entry;
    end
  end

  // DISPATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_read  <= 1'b0;
      dispatch_step  <= 1'b0;
      dispatch_count <= '0;
      seq_done    <= 1'b0;
    end else begin
      dispatch_read  <= fire & w3_cover;
      dispatch_step  <= fire;
      dispatch_count <= fire ? w3_count : 4'd0;
      seq_done    <= fire & w3_final;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_addr   <= w3_addr;
    dispatch_dmrs   <= walk_dmrs;
    dispatch_gold   <= gold_fifo[gold_read];
    dispatch_select <= w3_select;
    dispatch_emit   <= w3_emit;
    dispatch_store  <= w3_store;
    dispatch_pair   <= w3_emit & w3_odd & has_prev;
    dispatch_prev   <= prev_slot;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_free <= 11'd1024);
      assert (!(fire && (queue_free < {7'd0, w3_count})));
      assert (!(gold_push && !gold_take && (gold_count == 4'd8)));
      assert (!(start && (w0_valid || w1_valid || w2_valid || w3_valid)));
    end
  end

endmodule
