// Walk control: symbol matching, table activation, list broadcast and walk start for the eight partitions.
module redm_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  head_valid,
  input  logic [71:0] head_tag,
  input  logic [7:0]  rx_valid,
  input  logic [39:0] rx_slot,
  input  logic [7:0]  walk_done,
  input  logic        commit_pending,
  output logic        commit_ack,
  output logic        activate,
  input  logic [13:0] dmrs_mask,
  output logic        sort_start,
  input  logic        sort_done,
  output logic        select_valid,
  output logic [3:0]  select_position,
  input  logic        egress_idle,
  input  logic        symbol_full,
  input  logic        mbist_busy,
  output logic        seq_start,
  output logic [4:0]  seq_slot,
  output logic [3:0]  seq_symbol,
  output logic        seq_dmrs,
  output logic [7:0]  seq_drop
);

  // A start or drop reaches the partition one cycle after its flop, and a change of head status
  // takes four cycles from the partition pins to the decision (channel stage, capture and the two
  // match stages). Twelve cycles leave the partition seven cycles to update its status.
  localparam logic [3:0] HOLD_OFF = 4'd12;

  // LIST BROADCAST
  typedef enum logic [2:0] {
    LIST_START,
    LIST_SORT,
    LIST_SEND,
    LIST_FLUSH,
    LIST_READY
  } list_state_t;

  list_state_t list_state;
  logic [3:0]  list_count;
  logic        activate_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_state      <= LIST_START;
      list_count      <= '0;
      sort_start      <= 1'b0;
      select_valid    <= 1'b0;
      select_position <= '0;
    end else begin
      sort_start   <= 1'b0;
      select_valid <= 1'b0;
      case (list_state)
        LIST_START: begin
          sort_start <= 1'b1;
          list_state <= LIST_SORT;
        end
        LIST_SORT: begin
          if (sort_done) begin
            list_count <= '0;
            list_state <= LIST_SEND;
          end
        end
        LIST_SEND: begin
          select_valid    <= 1'b1;
          select_position <= list_count;
          list_count      <= list_count + 4'd1;
          if (list_count == 4'd15) begin
            list_count <= '0;
            list_state <= LIST_FLUSH;
          end
        end
        LIST_FLUSH: begin
          // The last entry still passes the sorter select and the table register.
          list_count <= list_count + 4'd1;
          if (list_count == 4'd3) begin
            list_state <= LIST_READY;
          end
        end
        default: begin
          if (activate_now) begin
            list_state <= LIST_START;
          end
        end
      endcase
    end
  end

  // SYMBOL SEQUENCE NUMBERS
  logic [7:0][8:0] stream_sequence;  // packed, so that synthesis keeps the RTL's flop names
  logic [7:0]      stream_valid;
  logic [8:0]      first_tag;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      stream_sequence[p] <= {head_tag[9*p+4 +: 5], 4'd0} - {3'd0, head_tag[9*p+4 +: 5], 1'b0}
                            + {5'd0, head_tag[9*p +: 4]};
    end
    first_tag <= head_tag[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= '0;
    end else begin
      stream_valid <= head_valid;
    end
  end

  // MATCH
  // Stream p is older than stream q when (q - p) mod 280 lies in 1 to 140, so that of two
  // symbols exactly 140 apart the smaller number is older.
  logic       match_valid;
  logic       match_equal;
  logic [7:0] match_drop;
  logic [8:0] match_tag;
  logic [7:0] older [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      older[p] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        if (q > p) begin
          logic signed [10:0] distance;
          distance = $signed({2'b00, stream_sequence[q]}) - $signed({2'b00, stream_sequence[p]});
          older[p][q] = (distance >= 11'sd1 && distance <= 11'sd140) || distance <= -11'sd141;
          older[q][p] = (distance <= -11'sd1 && distance >= -11'sd140) || distance >= 11'sd141;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    match_equal <= 1'b1;
    for (int p = 1; p < 8; p++) begin
      if (stream_sequence[p] != stream_sequence[0]) begin
        match_equal <= 1'b0;
      end
    end
    for (int p = 0; p < 8; p++) begin
      match_drop[p] <= older[p] != 8'd0;
    end
    match_tag <= first_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= stream_valid == 8'hff;
    end
  end

  // SLOT BOUNDARY
  logic       walked;
  logic [4:0] last_slot;
  logic       slot_changed;
  logic       activation_due;

  always_ff @(posedge clk) begin
    slot_changed <= 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (rx_valid[p] && rx_slot[5*p +: 5] != last_slot) begin
        slot_changed <= 1'b1;
      end
      if (head_valid[p] && head_tag[9*p+4 +: 5] != last_slot) begin
        slot_changed <= 1'b1;
      end
    end
  end

  // Walks wait while a commit is due, so that the first symbol of the new slot uses the new table.
  assign activation_due = commit_pending && !commit_ack && (!walked || slot_changed);

  // WALK DECISION
  logic [3:0] hold_count;
  logic [7:0] done_seen;
  logic       walk_running;
  logic       can_walk;
  logic       start_now;
  logic       drop_now;
  logic [15:0] dmrs_wide;

  assign dmrs_wide    = {2'b00, dmrs_mask};
  assign can_walk     = list_state == LIST_READY && !walk_running && hold_count == 4'd0
                        && !mbist_busy && !activation_due;
  assign start_now    = can_walk && match_valid && match_equal && !symbol_full;
  assign drop_now     = can_walk && match_valid && !match_equal && match_drop != 8'd0;
  assign activate_now = activation_due && list_state == LIST_READY && !walk_running && egress_idle
                        && !mbist_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_start    <= 1'b0;
      seq_drop     <= '0;
      activate     <= 1'b0;
      hold_count   <= '0;
      walk_running <= 1'b0;
      done_seen    <= '0;
      walked       <= 1'b0;
    end else begin
      seq_start <= start_now;
      seq_drop  <= drop_now ? match_drop : 8'd0;
      activate  <= activate_now;
      if (start_now || drop_now) begin
        hold_count <= HOLD_OFF;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
      if (start_now) begin
        walk_running <= 1'b1;
        done_seen    <= '0;
        walked       <= 1'b1;
      end else if (walk_running) begin
        done_seen <= done_seen | walk_done;
        if ((done_seen | walk_done) == 8'hff) begin
          walk_running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_slot   <= '0;
      seq_symbol <= '0;
      seq_dmrs   <= 1'b0;
      last_slot  <= '0;
    end else if (start_now) begin
      seq_slot   <= match_tag[8:4];
      seq_symbol <= match_tag[3:0];
      seq_dmrs   <= dmrs_wide[match_tag[3:0]];
      last_slot  <= match_tag[8:4];
    end
  end

  // COMMIT HANDSHAKE
  // The acknowledge follows the control domain's pending flag and so has no core reset. A core
  // reset between the activation and the clearing of the flag must not activate a second time.
  // It is set only at an edge that also sets activate. An edge in core reset clears activate, and
  // the commit then stays pending.
  always_ff @(posedge clk) begin
    commit_ack <= commit_pending && (commit_ack || (rst_n && activate_now));
  end

endmodule
