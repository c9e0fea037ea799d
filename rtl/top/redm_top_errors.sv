// Per-stream error counters and the partition mismatch flag, counted in the core.
module redm_top_errors (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   short_symbol,
  input  logic [7:0]   long_symbol,
  input  logic [7:0]   dropped_symbol,
  input  logic [31:0]  words_written,
  input  logic [7:0]   walk_done,
  input  logic [7:0]   gold_credit,
  output logic [191:0] error_count,
  output logic         mismatch
);

  // COUNTERS
  // Packed, so that synthesis keeps one flop per bit under its RTL name rather than a memory.
  logic [7:0][7:0] short_count;
  logic [7:0][7:0] long_count;
  logic [7:0][7:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        short_count[p]   <= '0;
        long_count[p]    <= '0;
        dropped_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (short_symbol[p] && short_count[p] != 8'hff) begin
          short_count[p] <= short_count[p] + 8'd1;
        end
        if (long_symbol[p] && long_count[p] != 8'hff) begin
          long_count[p] <= long_count[p] + 8'd1;
        end
        if (dropped_symbol[p] && dropped_count[p] != 8'hff) begin
          dropped_count[p] <= dropped_count[p] + 8'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      error_count[24*p +: 24] = {dropped_count[p], long_count[p], short_count[p]};
    end
  end

  // MISMATCH
  // The walks run in step, so every partition reports the same queue words, walk end and Gold
  // credits in the same cycle as u_stream0.
  logic differ;

  always_comb begin
    differ = 1'b0;
    for (int p = 1; p < 8; p++) begin
      if (words_written[4*p +: 4] != words_written[3:0] || walk_done[p] != walk_done[0]
          || gold_credit[p] != gold_credit[0]) begin
        differ = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if (differ) begin
      mismatch <= 1'b1;
    end
  end

endmodule
