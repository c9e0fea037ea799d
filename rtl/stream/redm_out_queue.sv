// Output queue: eight 128x64 banks forming one 1,024-word ring, read in order by the egress pops.
module redm_out_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             out_pop,
  output logic [63:0]      out_data,
  output logic [3:0]       out_written,
  output logic             pop,
  input  logic [7:0]       write_valid,
  input  logic [7:0][6:0]  write_addr,
  input  logic [7:0][63:0] write_data,
  input  logic             bist_select,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [6:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  output logic [63:0]      capture [8]
);

  // POP
  logic [9:0] read_pointer;
  logic [7:0] read_enable;
  logic [7:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop          <= 1'b0;
      read_pointer <= '0;
      read_done    <= '0;
    end else begin
      pop       <= out_pop;
      read_done <= read_enable;
      if (pop) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_enable[b] = pop & (read_pointer[2:0] == 3'(b));
    end
  end

  // BANKS
  // A bank write that meets the read goes to the bank's holding register and is written in
  // the next cycle. The sequencer keeps consecutive write groups on disjoint banks, so the
  // holding register is never needed twice running.
  logic [7:0]  hold_valid;
  logic [7:0]  hold_load;
  logic [6:0]  hold_addr [8];
  logic [7:0]  func_ce;
  logic [7:0]  func_we;
  logic [6:0]  func_addr [8];
  logic [63:0] func_wdata [8];
  logic [63:0] bank_rdata [8];
  logic        bist_read;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      func_we[b]    = ~read_enable[b] & (hold_valid[b] | write_valid[b]);
      func_ce[b]    = read_enable[b] | func_we[b];
      func_addr[b]  = read_enable[b] ? read_pointer[9:3] : (hold_valid[b] ? hold_addr[b] : write_addr[b]);
      func_wdata[b] = hold_valid[b] ? capture[b] : write_data[b];
      hold_load[b]  = read_enable[b] & write_valid[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      bist_read  <= 1'b0;
    end else begin
      hold_valid <= hold_load;
      bist_read  <= bist_select & bist_ce & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (hold_load[b]) begin
        hold_addr[b] <= write_addr[b];
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        capture_clk;
    logic [63:0] capture_data;

    redm_sram_128x64 u_sram (
      .clk         (clk),
      .bist_select (bist_select),
      .func_ce     (func_ce[b]),
      .func_we     (func_we[b]),
      .func_addr   (func_addr[b]),
      .func_wdata  (func_wdata[b]),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .rdata       (bank_rdata[b])
    );

    // The holding register also captures the bank's read data for the BIST compare.
    redm_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (hold_load[b] | bist_read),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data <= bist_select ? bank_rdata[b] : write_data[b];
    end

    assign capture[b] = capture_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert (!(read_enable[b] && func_we[b]));
        assert (!(hold_valid[b] && (read_enable[b] || write_valid[b])));
      end
    end
  end

  // READ DATA
  // The pop-to-data latency of three cycles leaves no cycle to register rd_out on its own,
  // so the bank select sits between rd_out and the port flop.
  logic [63:0] read_word;
  logic [3:0]  landed_count;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 8; b++) begin
      read_word = read_word | (bank_rdata[b] & {64{read_done[b]}});
    end
  end

  always_ff @(posedge clk) begin
    out_data <= read_word;
  end

  always_comb begin
    landed_count = '0;
    for (int b = 0; b < 8; b++) begin
      landed_count = landed_count + {3'd0, func_we[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_written <= '0;
    end else begin
      out_written <= landed_count;
    end
  end

endmodule
