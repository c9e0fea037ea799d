// Packs the covering allocations of each grid word into queue words and spreads them over the queue banks.
module redm_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             dispatch_read,
  input  logic             dispatch_dmrs,
  input  logic [3:0]       dispatch_count,
  input  logic [3:0][2:0]  dispatch_select,  // {scid, port} of each covering allocation
  input  logic [3:0]       dispatch_emit,
  input  logic [3:0]       dispatch_store,
  input  logic [3:0]       dispatch_pair,
  input  logic [3:0][1:0]  dispatch_prev,
  input  logic [7:0][33:0] values,           // {Q, I}, 17 bits each
  output logic [7:0]       write_valid,
  output logic [7:0][6:0]  write_addr,
  output logic [7:0][63:0] write_data
);

  // CONTROL ALIGNMENT
  logic [2:0]            delay_valid;
  logic [2:0]            delay_dmrs;
  logic [2:0][3:0]       delay_count;
  logic [2:0][3:0][2:0]  delay_select;
  logic [2:0][3:0]       delay_emit;
  logic [2:0][3:0]       delay_store;
  logic [2:0][3:0]       delay_pair;
  logic [2:0][3:0][1:0]  delay_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_count <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], dispatch_read};
      delay_count <= {delay_count[1:0], dispatch_count};
    end
  end

  always_ff @(posedge clk) begin
    delay_dmrs   <= {delay_dmrs[1:0], dispatch_dmrs};
    delay_select <= {delay_select[1:0], dispatch_select};
    delay_emit   <= {delay_emit[1:0], dispatch_emit};
    delay_store  <= {delay_store[1:0], dispatch_store};
    delay_pair   <= {delay_pair[1:0], dispatch_pair};
    delay_prev   <= {delay_prev[1:0], dispatch_prev};
  end

  // EMIT COMPACTION
  // Queue word j of a DMRS word comes from the j-th emitting allocation.
  logic [3:0]      source [4];
  logic [3:0]      slot_pair;
  logic [3:0][1:0] slot_prev;

  always_comb begin
    logic [1:0] rank;
    for (int j = 0; j < 4; j++) begin
      source[j] = '0;
    end
    slot_pair = '0;
    slot_prev = '0;
    rank      = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (delay_emit[2][k]) begin
        source[rank][k] = 1'b1;
        rank            = rank + 2'd1;
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (source[j][k]) begin
          slot_pair[j] = slot_pair[j] | delay_pair[2][k];
          slot_prev[j] = slot_prev[j] | delay_prev[2][k];
        end
      end
    end
  end

  logic            pack_valid;
  logic [3:0]      pack_count;
  logic            pack_dmrs;
  logic [3:0][2:0] pack_select;
  logic [3:0]      pack_store;
  logic [3:0]      pack_source [4];
  logic [3:0]      pack_pair;
  logic [3:0][1:0] pack_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_count <= '0;
    end else begin
      pack_valid <= delay_valid[2];
      pack_count <= delay_count[2];
    end
  end

  always_ff @(posedge clk) begin
    pack_dmrs   <= delay_dmrs[2];
    pack_select <= delay_select[2];
    pack_store  <= delay_store[2];
    for (int j = 0; j < 4; j++) begin
      pack_source[j] <= source[j];
    end
    pack_pair   <= slot_pair;
    pack_prev   <= slot_prev;
  end

  // SCALING
  // The despread values arrive shifted but not yet saturated to 16 bits.
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  logic [7:0][31:0] scaled;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      logic [33:0] value;
      value     = values[v];
      scaled[v] = {saturate(value[33:17]), saturate(value[16:0])};
    end
  end

  // PACKING
  logic [3:0][31:0] current;
  logic [31:0]      pending [4];
  logic [7:0][63:0] packed_word;

  logic [3:0][31:0] own;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      current[k] = scaled[pack_select[k]];
    end
    for (int j = 0; j < 4; j++) begin
      own[j] = '0;
      for (int k = 0; k < 4; k++) begin
        if (k >= j) begin
          own[j] = own[j] | (current[k] & {32{pack_source[j][k]}});
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (j % 2 == 0) begin
        packed_word[j] = {scaled[1], scaled[0]};
      end else begin
        packed_word[j] = {scaled[3], scaled[2]};
      end
    end
    if (pack_dmrs) begin
      for (int j = 0; j < 4; j++) begin
        if (pack_pair[j]) begin
          packed_word[j] = {own[j], pending[pack_prev[j]]};
        end else begin
          packed_word[j] = {32'd0, own[j]};
        end
      end
    end
  end

  // PENDING PILOTS
  // The value of an allocation's even word waits here for the next grid word, where the
  // same allocation sits in the slot given by dispatch_prev.
  for (genvar k = 0; k < 4; k++) begin : g_pending
    logic        pending_clk;
    logic [31:0] pending_value;

    redm_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pack_valid & pack_dmrs & pack_store[k]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_value <= current[k];
    end

    assign pending[k] = pending_value;
  end

  logic [7:0][63:0] bank_word;
  logic             bank_valid;
  logic [3:0]       bank_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_count <= '0;
    end else begin
      bank_valid <= pack_valid & (pack_count != 4'd0);
      bank_count <= pack_count;
    end
  end

  always_ff @(posedge clk) begin
    bank_word <= packed_word;
  end

  // ARBITRATION
  // Word i of the group goes to bank (write_pointer + i) mod 8, so the rotation is a
  // three-level barrel shifter on the pointer's low bits.
  logic [9:0]       write_pointer;
  logic [6:0]       next_row;
  logic [7:0][63:0] rotate_one;
  logic [7:0][63:0] rotate_two;
  logic [7:0][63:0] rotate_four;
  logic [7:0]       rotated_valid;
  logic [7:0][6:0]  rotated_addr;

  assign next_row = write_pointer[9:3] + 7'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rotate_one[b]  = write_pointer[0] ? bank_word[(b + 7) % 8] : bank_word[b];
    end
    for (int b = 0; b < 8; b++) begin
      rotate_two[b]  = write_pointer[1] ? rotate_one[(b + 6) % 8] : rotate_one[b];
    end
    for (int b = 0; b < 8; b++) begin
      rotate_four[b] = write_pointer[2] ? rotate_two[(b + 4) % 8] : rotate_two[b];
    end
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      offset           = 3'(b) - write_pointer[2:0];
      rotated_valid[b] = bank_valid & ({1'b0, offset} < bank_count);
      rotated_addr[b]  = (3'(b) < write_pointer[2:0]) ? next_row : write_pointer[9:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_valid   <= '0;
    end else begin
      write_valid <= rotated_valid;
      if (bank_valid) begin
        write_pointer <= write_pointer + {6'd0, bank_count};
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= rotated_addr;
    write_data <= rotate_four;
  end

endmodule
