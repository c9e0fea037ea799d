// Grid: four 256x128 banks forming a 1,024-word ring, with the walk read ahead of the ingress write.
module redm_grid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read,
  input  logic [9:0]   read_addr,
  input  logic         write,
  input  logic [9:0]   write_addr,
  input  logic [127:0] write_data,
  output logic         write_grant,
  output logic [127:0] selected,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] capture [4]
);

  // ACCESS
  logic [3:0] read_enable;
  logic [3:0] write_enable;

  assign write_grant = write & ~(read & (read_addr[1:0] == write_addr[1:0]));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_enable[b]  = read & (read_addr[1:0] == 2'(b));
      write_enable[b] = write_grant & (write_addr[1:0] == 2'(b));
    end
  end

  // READ DATA
  // rd_out is registered in its own bank before the bank select.
  logic [3:0]   read_bank;
  logic [3:0]   capture_bank;  // bank of the word in the capture registers
  logic         bist_read;
  logic [127:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
      bist_read <= 1'b0;
    end else begin
      read_bank <= read_enable;
      bist_read <= bist_select & bist_ce & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= read_bank;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         capture_clk;
    logic [127:0] capture_data;

    redm_sram_256x128 u_sram (
      .clk         (clk),
      .bist_select (bist_select),
      .func_ce     (read_enable[b] | write_enable[b]),
      .func_we     (write_enable[b]),
      .func_addr   (read_enable[b] ? read_addr[9:2] : write_addr[9:2]),
      .func_wdata  (write_data),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .rdata       (bank_rdata[b])
    );

    redm_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_bank[b] | bist_read),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data <= bank_rdata[b];
    end

    assign capture[b] = capture_data;
  end

  // BANK SELECT
  // Registered in the DMRS splitter together with the lane sums.
  always_comb begin
    selected = '0;
    for (int b = 0; b < 4; b++) begin
      selected = selected | (capture[b] & {128{capture_bank[b]}});
    end
  end

endmodule
