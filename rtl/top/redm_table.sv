// Allocation table: two banks of sixteen entries, the window onto the inactive bank and the committed settings.
module redm_table (
  input  logic         ctl_clk,
  input  logic         clk,
  input  logic         ctl_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         window_write,
  input  logic [3:0]   window_entry,
  input  logic         window_word,
  input  logic [20:0]  window_wdata,
  input  logic         window_enable,
  input  logic [3:0]   read_entry,
  input  logic         read_word,
  output logic [31:0]  read_data,
  input  logic         activate,
  input  logic [15:0]  nid0,
  input  logic [15:0]  nid1,
  input  logic [8:0]   carrier,
  input  logic [13:0]  dmrs_mask,
  output logic         active_bank,
  output logic [15:0]  active_nid0,
  output logic [15:0]  active_nid1,
  output logic [8:0]   active_carrier,
  output logic [13:0]  active_dmrs_mask,
  output logic [143:0] active_start,
  output logic [15:0]  active_enable,
  input  logic         list_select_valid,
  input  logic [15:0]  list_select,
  output logic         list_valid,
  output logic [39:0]  list_data
);

  // A reset of both domains together clears the enable bits and the active bank.
  logic full_reset;

  assign full_reset = !core_rst_n && !ctl_rst_n;

  // BANKS
  logic [20:0] entry_word0 [2][16];   // start, count, port, scid
  logic [13:0] entry_word1 [2][16];   // symbol mask
  logic        entry_enable [2][16];
  logic        write_bank;

  assign write_bank = !active_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic word0_clk;
      logic word1_clk;

      redm_clock_gate u_gate0 (
        .clk         (ctl_clk),
        .enable      (window_write && write_bank == 1'(b) && window_entry == 4'(e) && !window_word),
        .test_enable (scan_en),
        .gated_clk   (word0_clk)
      );

      redm_clock_gate u_gate1 (
        .clk         (ctl_clk),
        .enable      (window_write && write_bank == 1'(b) && window_entry == 4'(e) && window_word),
        .test_enable (scan_en),
        .gated_clk   (word1_clk)
      );

      logic [20:0] stored0;
      logic [13:0] stored1;

      always_ff @(posedge word0_clk) begin
        stored0 <= window_wdata;
      end

      always_ff @(posedge word1_clk) begin
        stored1 <= window_wdata[13:0];
      end

      assign entry_word0[b][e] = stored0;
      assign entry_word1[b][e] = stored1;

      always_ff @(posedge ctl_clk) begin
        if (full_reset) begin
          entry_enable[b][e] <= 1'b0;
        end else if (window_write && write_bank == 1'(b) && window_entry == 4'(e) && !window_word) begin
          entry_enable[b][e] <= window_enable;
        end
      end
    end
  end

  // WINDOW READ
  always_comb begin
    if (read_word) begin
      read_data = {18'd0, entry_word1[write_bank][read_entry]};
    end else begin
      read_data = {entry_enable[write_bank][read_entry], 10'd0, entry_word0[write_bank][read_entry]};
    end
  end

  // ACTIVE BANK AND COMMITTED SETTINGS
  logic commit_clk;

  always_ff @(posedge clk) begin
    if (full_reset) begin
      active_bank <= 1'b0;
    end else if (activate) begin
      active_bank <= !active_bank;
    end
  end

  redm_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (activate || full_reset),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (full_reset) begin
      active_nid0      <= '0;
      active_nid1      <= '0;
      active_carrier   <= '0;
      active_dmrs_mask <= '0;
    end else begin
      active_nid0      <= nid0;
      active_nid1      <= nid1;
      active_carrier   <= carrier;
      active_dmrs_mask <= dmrs_mask;
    end
  end

  // ACTIVE ENTRIES
  logic [20:0] active_word0 [16];
  logic [13:0] active_word1 [16];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      active_word0[e]       = entry_word0[active_bank][e];
      active_word1[e]       = entry_word1[active_bank][e];
      active_enable[e]      = entry_enable[active_bank][e];
      active_start[9*e +: 9] = active_word0[e][8:0];
    end
  end

  // LIST BROADCAST
  logic [39:0] list_next;

  always_comb begin
    list_next = '0;
    for (int e = 0; e < 16; e++) begin
      if (list_select[e]) begin
        list_next = list_next | {active_enable[e], active_word1[e], active_word0[e][20:0], 4'(e)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= list_select_valid;
    end
  end

  always_ff @(posedge clk) begin
    list_data <= list_next;
  end

endmodule
