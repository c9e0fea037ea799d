// Ingress unpacker: checks the beat count of each symbol and writes its beats into the grid ring.
module redm_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] ing_tdata,
  input  logic         ing_tvalid,
  input  logic         ing_tlast,
  input  logic [8:0]   ing_tuser,
  output logic         ing_tready,
  input  logic         seq_drop,
  output logic         seq_head_valid,
  output logic [8:0]   seq_head_tag,
  output logic         seq_rx_valid,
  output logic [8:0]   seq_rx_tag,
  output logic         seq_err_short,
  output logic         seq_err_long,
  input  logic         walk_start,
  input  logic         walk_step,
  output logic [9:0]   head_base,
  input  logic         bist_active,
  output logic         grid_write,
  output logic [9:0]   grid_addr,
  output logic [127:0] grid_data,
  input  logic         grid_grant
);

  localparam logic [9:0]  LAST_BEAT   = 10'd818;
  localparam logic [10:0] SYMBOL_SIZE = 11'd819;

  // PORT REGISTERS
  logic         beat_offered;
  logic         beat_ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [8:0]   beat_user;
  logic         drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_offered <= 1'b0;
      beat_ready   <= 1'b0;
      drop         <= 1'b0;
    end else begin
      beat_offered <= ing_tvalid;
      beat_ready   <= ing_tready;
      drop         <= seq_drop;
    end
  end

  assign beat_valid = beat_offered & beat_ready;

  always_ff @(posedge clk) begin
    beat_data <= ing_tdata;
    beat_last <= ing_tlast;
    beat_user <= ing_tuser;
  end

  // BEAT COUNT CHECK
  logic [9:0] beat_count;
  logic       discard;
  logic       at_last;
  logic       kind_write;
  logic       kind_complete;
  logic       kind_abort;

  assign at_last       = beat_count == LAST_BEAT;
  assign kind_write    = ~discard & (at_last ? beat_last : ~beat_last);
  assign kind_complete = ~discard & at_last & beat_last;
  assign kind_abort    = ~discard & (at_last ? ~beat_last : beat_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count    <= '0;
      discard       <= 1'b0;
      seq_err_short <= 1'b0;
      seq_err_long  <= 1'b0;
    end else begin
      seq_err_short <= beat_valid & ~discard & ~at_last & beat_last;
      seq_err_long  <= beat_valid & ~discard & at_last & ~beat_last;
      if (beat_valid) begin
        if (discard) begin
          discard <= ~beat_last;
        end else if (at_last | beat_last) begin
          beat_count <= '0;
          discard    <= ~beat_last;
        end else begin
          beat_count <= beat_count + 10'd1;
        end
      end
    end
  end

  // SKID
  // Two entries absorb the beat in the port register and the one accepted behind it
  // after ing_tready falls. When the skid is empty the beat goes straight to the grid.
  logic [127:0] skid_data [2];
  logic [8:0]   skid_user [2];
  logic [2:0]   skid_kind [2];  // {abort, complete, write}
  logic         skid_write;
  logic         skid_read;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         head_ready;
  logic [127:0] head_data;
  logic [8:0]   head_user;
  logic [2:0]   head_kind;
  logic         consume;
  logic         push;
  logic         take;

  always_comb begin
    if (skid_count != 2'd0) begin
      head_ready = 1'b1;
      head_data  = skid_data[skid_read];
      head_user  = skid_user[skid_read];
      head_kind  = skid_kind[skid_read];
    end else begin
      head_ready = beat_valid;
      head_data  = beat_data;
      head_user  = beat_user;
      head_kind  = {kind_abort, kind_complete, kind_write};
    end
  end

  assign push            = beat_valid & ~((skid_count == 2'd0) & consume);
  assign take            = (skid_count != 2'd0) & consume;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      ing_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (take) begin
        skid_read <= ~skid_read;
      end
      ing_tready <= ~bist_active & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ing_tready));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_write] <= beat_data;
      skid_user[skid_write] <= beat_user;
      skid_kind[skid_write] <= {kind_abort, kind_complete, kind_write};
    end
  end

  // GRID WRITE
  // The ring runs from tail (oldest word still needed) to write_pointer. A malformed
  // symbol returns its words by moving write_pointer back to the symbol's base.
  logic [10:0] write_pointer;
  logic [10:0] tail;
  logic        full;
  logic        receiving;
  logic [10:0] receive_base;
  logic [8:0]  receive_tag;
  logic        held;
  logic [8:0]  held_tag;
  logic        drop_pending;
  logic [9:0]  drop_base;
  logic        drop_release;

  assign full       = (write_pointer[9:0] == tail[9:0]) & (write_pointer[10] != tail[10]);
  assign grid_write = head_ready & head_kind[0] & ~full;
  assign grid_addr  = write_pointer[9:0];
  assign grid_data  = head_data;
  assign consume    = head_ready & (~head_kind[0] | grid_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      receiving     <= 1'b0;
      held          <= 1'b0;
    end else begin
      if (walk_start | drop) begin
        held <= 1'b0;
      end
      if (consume & head_kind[0]) begin
        write_pointer <= write_pointer + 11'd1;
        receiving     <= ~head_kind[1];
        if (head_kind[1]) begin
          held <= 1'b1;
        end
      end else if (consume & head_kind[2] & receiving) begin
        write_pointer <= receive_base;
        receiving     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume & head_kind[0] & ~receiving) begin
      receive_base <= write_pointer;
      receive_tag  <= head_user;
    end
  end

  always_ff @(posedge clk) begin
    if (consume & head_kind[1]) begin
      head_base <= receive_base[9:0];
      held_tag  <= receive_tag;
    end
  end

  // RELEASE
  // The walk frees one word per position. A dropped symbol is freed once every word
  // before it has gone, which is at once unless a walk is still running.
  assign drop_release = drop_pending & (tail[9:0] == drop_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail         <= '0;
      drop_pending <= 1'b0;
    end else begin
      if (drop) begin
        drop_pending <= 1'b1;
      end else if (drop_release) begin
        drop_pending <= 1'b0;
      end
      if (drop_release) begin
        tail <= tail + SYMBOL_SIZE;
      end else if (walk_step) begin
        tail <= tail + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      drop_base <= head_base;
    end
  end

  assign seq_head_valid = held;
  assign seq_head_tag   = held_tag;
  assign seq_rx_valid   = receiving;
  assign seq_rx_tag     = receive_tag;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((walk_start || drop) && !held));
      assert (!(drop && drop_pending));
      assert (!(consume && head_kind[1] && held));
      assert (!(drop_release && walk_step));
      assert (!(push && (skid_count == 2'd2) && !take));
    end
  end

endmodule
