// Egress tag generator: steps through the active list in pop order and queues one tag per beat.
module redm_tag_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        list_valid,
  input  logic [3:0]  list_index,
  input  logic [8:0]  list_start,
  input  logic [8:0]  list_count,
  input  logic [1:0]  list_port,
  input  logic [13:0] list_mask,
  input  logic        list_enable,
  input  logic        symbol_push,
  input  logic [3:0]  symbol_number,
  input  logic        symbol_dmrs,
  output logic        symbol_full,
  input  logic        tag_pop,
  output logic        tag_valid,
  output logic [23:0] tag_user,
  output logic        tag_last,
  output logic        idle
);

  localparam logic [8:0] LAST_PRB = 9'd272;

  // SORTED LIST COPY
  // Register banks here are packed arrays. Unpacked, they become memories whose words synthesis
  // merges and renumbers, and the netlist's flops then carry RTL names of other bits.
  logic              list_clk;
  logic [15:0][3:0]  entry_index;
  logic [15:0][8:0]  entry_start;
  logic [15:0][8:0]  entry_end;     // one past the last PRB served
  logic [15:0][1:0]  entry_port;
  logic [15:0][13:0] entry_mask;
  logic [15:0]       entry_live;    // enabled with a non-zero count
  logic [9:0]  load_reach;
  logic [8:0]  load_end;

  assign load_reach = {1'b0, list_start} + {1'b0, list_count};
  assign load_end   = (load_reach > 10'd273) ? 9'd273 : load_reach[8:0];

  redm_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_valid),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // List position p lands in entry p after the sixteen shifts of a broadcast.
  always_ff @(posedge list_clk) begin
    for (int p = 0; p < 15; p++) begin
      entry_index[p] <= entry_index[p+1];
      entry_start[p] <= entry_start[p+1];
      entry_end[p]   <= entry_end[p+1];
      entry_port[p]  <= entry_port[p+1];
      entry_mask[p]  <= entry_mask[p+1];
      entry_live[p]  <= entry_live[p+1];
    end
    entry_index[15] <= list_index;
    entry_start[15] <= list_start;
    entry_end[15]   <= load_end;
    entry_port[15]  <= list_port;
    entry_mask[15]  <= list_mask;
    entry_live[15]  <= list_enable & (list_count != 9'd0);
  end

  // WALKED SYMBOL QUEUE
  logic [4:0] queue_entry [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic [3:0] queue_symbol;
  logic       queue_dmrs;

  assign symbol_full  = (queue_count == 3'd4);
  assign queue_symbol = queue_entry[queue_read][3:0];
  assign queue_dmrs   = queue_entry[queue_read][4];

  always_ff @(posedge clk) begin
    if (symbol_push) begin
      queue_entry[queue_write] <= {symbol_dmrs, symbol_number};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (symbol_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, symbol_push} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && symbol_push) begin
      assert (!symbol_full);
    end
  end

  // PIPELINE STATE
  // Scan stage: the PRB to compare. Cover stage: the served slots of one PRB. Beat stage: the
  // beats of one PRB, one per cycle. Tag stage: the tag before it is written into the FIFO.
  logic        scan_valid;
  logic [8:0]  scan_prb;
  logic [3:0]  scan_symbol;
  logic        scan_dmrs;
  logic [15:0] scan_active;

  logic        cover_valid;
  logic        cover_prb_odd;
  logic [9:0]  cover_word;
  logic [3:0]  cover_symbol;
  logic        cover_dmrs;
  logic        cover_any;
  logic        cover_end;
  logic [63:0] cover_slot;      // bit 16i + p: list position p takes slot i
  logic [15:0] served_before;   // list positions served in the PRB before the cover stage's
  logic [15:0] cover_more;

  logic        beat_valid;
  logic [9:0]  beat_word;
  logic [3:0]  beat_symbol;
  logic        beat_dmrs;
  logic        beat_last;
  logic [11:0] beat_emit;       // bit 4j + i: slot i sends a beat at word j of the PRB
  logic [3:0]  beat_single;     // slot i sends an unpaired pilot at word 2
  logic [3:0]  beat_alone;      // slot i sends an unpaired pilot at word 0
  logic        beat_half;       // second data beat of the current bit
  logic [3:0][3:0] beat_index;
  logic [3:0][1:0] beat_port;

  logic        stage_valid;
  logic [9:0]  stage_word;
  logic [1:0]  stage_step;
  logic        stage_pair;
  logic        stage_half;
  logic        stage_single;
  logic [3:0]  stage_index;
  logic [1:0]  stage_port;
  logic [3:0]  stage_symbol;
  logic        stage_dmrs;
  logic        stage_last;

  logic [3:0]  tag_count;
  logic        tag_space;
  logic        emit_go;
  logic        beat_finish;
  logic        beat_load;
  logic        cover_take;
  logic        cover_ending;
  logic        start_symbol;

  // COVER COMPARISON
  logic [9:0]  scan_next_prb;
  logic [15:0] scan_hit;
  logic [15:0] scan_more;
  logic [2:0]  prefix [5][16];
  logic [63:0] scan_slot;
  logic        scan_end;

  assign scan_next_prb = {1'b0, scan_prb} + 10'd1;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      scan_hit[p]  = scan_active[p] && (entry_start[p] <= scan_prb) && (scan_prb < entry_end[p]);
      scan_more[p] = scan_active[p] && (scan_next_prb < {1'b0, entry_end[p]});
    end
  end

  // Covering entries ahead of each position, saturated at four, by a parallel prefix.
  always_comb begin
    prefix[0][0] = 3'd0;
    for (int p = 1; p < 16; p++) begin
      prefix[0][p] = {2'b00, scan_hit[p-1]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int p = 0; p < 16; p++) begin
        if (p >= (1 << level)) begin
          prefix[level+1][p] = saturate_four({1'b0, prefix[level][p]} + {1'b0, prefix[level][p-(1<<level)]});
        end else begin
          prefix[level+1][p] = prefix[level][p];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 16; p++) begin
        scan_slot[16*i+p] = scan_hit[p] && (prefix[4][p] == i[2:0]);
      end
    end
  end

  assign scan_end = (scan_more == 16'd0) || (scan_prb == LAST_PRB);

  // The sum of two saturated counts reaches eight and needs four bits before the clamp.
  function automatic logic [2:0] saturate_four(input logic [3:0] sum);
    saturate_four = (sum > 4'd4) ? 3'd4 : 3'(sum);
  endfunction

  // SCAN STAGE
  logic [15:0] queue_active;
  logic [15:0] mask_wide [16];

  // Symbols 14 and 15 select no allocation.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      mask_wide[p]    = {2'b00, entry_mask[p]};
      queue_active[p] = entry_live[p] && mask_wide[p][queue_symbol];
    end
  end

  assign cover_take   = !cover_valid || !cover_any || beat_load;
  assign cover_ending = cover_valid && cover_end && cover_take;
  assign start_symbol = (queue_count != 3'd0) && (cover_ending || (!cover_valid && !scan_valid));
  assign queue_pop    = start_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else if (start_symbol) begin
      scan_valid <= 1'b1;
    end else if (cover_ending) begin
      scan_valid <= 1'b0;
    end else if (cover_take && scan_valid && scan_prb == LAST_PRB) begin
      scan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_symbol) begin
      scan_prb    <= '0;
      scan_symbol <= queue_symbol;
      scan_dmrs   <= queue_dmrs;
      scan_active <= queue_active;
    end else if (cover_take && scan_valid) begin
      scan_prb <= scan_prb + 9'd1;
    end
  end

  // COVER STAGE
  // The PRB that follows an ending PRB in the scan stage belongs to the same symbol and is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid <= 1'b0;
    end else if (cover_take) begin
      cover_valid <= scan_valid && !cover_ending;
    end
  end

  always_ff @(posedge clk) begin
    if (cover_take) begin
      cover_prb_odd <= scan_prb[0];
      cover_word   <= {1'b0, scan_prb} + {scan_prb, 1'b0};
      cover_symbol <= scan_symbol;
      cover_dmrs   <= scan_dmrs;
      cover_any    <= scan_hit != 16'd0;
      cover_end    <= scan_end;
      cover_slot   <= scan_slot;
      cover_more   <= scan_more;
      served_before <= cover_slot[15:0] | cover_slot[31:16] | cover_slot[47:32] | cover_slot[63:48];
    end
  end

  // SLOT FIELDS
  logic        slot_valid [4];
  logic [3:0][3:0] slot_index;
  logic [3:0][1:0] slot_port;
  logic        slot_odd [4];      // the PRB's first word has an odd offset in the allocation
  logic        slot_more [4];     // the allocation goes on past this PRB
  logic        slot_fresh [4];    // the allocation was not served in the PRB before
  logic [11:0] load_emit;
  logic [3:0]  load_single;
  logic [3:0]  load_alone;

  logic [15:0] start_odd;

  for (genvar p = 0; p < 16; p++) begin : g_start_odd
    assign start_odd[p] = entry_start[p][0];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_valid[i] = cover_slot[16*i +: 16] != 16'd0;
      slot_index[i] = '0;
      slot_port[i]  = '0;
      slot_odd[i]   = cover_prb_odd;
      for (int p = 0; p < 16; p++) begin
        if (cover_slot[16*i+p]) begin
          slot_index[i] = slot_index[i] | entry_index[p];
          slot_port[i]  = slot_port[i] | entry_port[p];
          slot_odd[i]   = slot_odd[i] ^ start_odd[p];
        end
      end
      slot_more[i] = (cover_slot[16*i +: 16] & cover_more) != 16'd0;
      slot_fresh[i] = (cover_slot[16*i +: 16] & served_before) == 16'd0;
    end
  end

  // A pilot beat goes out at each odd offset, and alone at an even last word. An allocation that
  // is first served at an odd offset, once an earlier one has ended, sends its first value alone.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (cover_dmrs) begin
        load_emit[i]     = slot_valid[i] && slot_odd[i];
        load_emit[4+i]   = slot_valid[i] && !slot_odd[i];
        load_emit[8+i]   = slot_valid[i] && (slot_odd[i] || !slot_more[i]);
        load_single[i]   = slot_valid[i] && !slot_odd[i] && !slot_more[i];
        load_alone[i]    = slot_valid[i] && slot_odd[i] && slot_fresh[i];
      end else begin
        load_emit[i]     = slot_valid[i];
        load_emit[4+i]   = slot_valid[i];
        load_emit[8+i]   = slot_valid[i];
        load_single[i]   = 1'b0;
        load_alone[i]    = 1'b0;
      end
    end
  end

  // BEAT STAGE
  logic [11:0] emit_low;
  logic [11:0] emit_rest;
  logic        emit_clear;
  logic [3:0]  emit_slot;
  logic [1:0]  emit_step;       // word of the PRB
  logic        emit_alone;      // the beat's pilot value goes out unpaired
  logic [3:0]  emit_index;
  logic [1:0]  emit_port;

  assign tag_space  = ({1'b0, tag_count} + {4'd0, stage_valid}) < 5'd8;
  assign emit_go    = beat_valid && tag_space;
  assign emit_low   = beat_emit & (~beat_emit + 12'd1);
  assign emit_clear = beat_dmrs || beat_half;
  assign emit_rest  = emit_clear ? (beat_emit & ~emit_low) : beat_emit;
  assign emit_slot  = emit_low[3:0] | emit_low[7:4] | emit_low[11:8];
  assign emit_step  = {emit_low[11:8] != 4'd0, emit_low[7:4] != 4'd0};
  assign emit_alone = (emit_step[1] && (emit_slot & beat_single) != 4'd0) ||
                      (emit_step == 2'd0 && (emit_slot & beat_alone) != 4'd0);

  assign beat_finish = emit_go && (emit_rest == 12'd0);
  assign beat_load   = !beat_valid || beat_finish;

  always_comb begin
    emit_index = '0;
    emit_port  = '0;
    for (int i = 0; i < 4; i++) begin
      if (emit_slot[i]) begin
        emit_index = emit_index | beat_index[i];
        emit_port  = emit_port | beat_port[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= cover_valid && cover_any;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_word   <= cover_word;
      beat_symbol <= cover_symbol;
      beat_dmrs   <= cover_dmrs;
      beat_last   <= cover_end;
      beat_emit   <= load_emit;
      beat_single <= load_single;
      beat_alone  <= load_alone;
      beat_half   <= 1'b0;
      beat_index  <= slot_index;
      beat_port   <= slot_port;
    end else if (emit_go) begin
      beat_emit <= emit_rest;
      beat_half <= !emit_clear;
    end
  end

  // TAG STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= emit_go;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_go) begin
      stage_word   <= beat_word;
      stage_step   <= emit_step;
      stage_pair   <= beat_dmrs && !emit_alone;
      stage_half   <= beat_half;
      stage_single <= beat_dmrs && emit_alone;
      stage_index  <= emit_index;
      stage_port   <= emit_port;
      stage_symbol <= beat_symbol;
      stage_dmrs   <= beat_dmrs;
      stage_last   <= beat_last && (emit_rest == 12'd0);
    end
  end

  // Data beats carry words 4w and 4w+2. A pilot pair is tagged with the word of its value 0.
  logic [9:0]  tag_word;
  logic [23:0] tag_new;

  assign tag_word = stage_word + {8'd0, stage_step} - {9'd0, stage_pair};
  assign tag_new  = {stage_single, stage_symbol, stage_index, stage_dmrs, stage_port,
                     tag_word, stage_half, 1'b0};

  // TAG FIFO
  logic [7:0][24:0] tag_entry;
  logic [2:0]       tag_write;
  logic [2:0]       tag_read;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      tag_entry[tag_write] <= {stage_last, tag_new};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read  <= '0;
      tag_count <= '0;
    end else begin
      if (stage_valid) begin
        tag_write <= tag_write + 3'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 3'd1;
      end
      tag_count <= tag_count + {3'd0, stage_valid} - {3'd0, tag_pop};
    end
  end

  assign tag_valid = tag_count != 4'd0;
  // The head entry is read whole before its fields are taken, because Icarus cannot select
  // bits behind a variable index of a packed array.
  logic [24:0] tag_head;

  assign tag_head  = tag_entry[tag_read];
  assign tag_user  = tag_head[23:0];
  assign tag_last  = tag_head[24];

  always_ff @(posedge clk) begin
    if (rst_n && tag_pop) begin
      assert (tag_count != 4'd0);
    end
    if (rst_n && stage_valid) begin
      assert (tag_count != 4'd8 || tag_pop);
    end
  end

  assign idle = (queue_count == 3'd0) && !scan_valid && !cover_valid && !beat_valid
                && !stage_valid && (tag_count == 4'd0);

endmodule
