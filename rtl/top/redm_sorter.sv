// Rank sorter for the active table: start PRB ascending, ties by allocation index.
module redm_sorter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sort_start,
  input  logic [143:0] entry_start,
  input  logic [15:0]  entry_enable,
  output logic         sort_done,
  input  logic         select_valid,
  input  logic [3:0]  select_position,
  output logic         list_select_valid,
  output logic [15:0]  list_select
);

  // KEYS
  // Disabled entries go to the end of the list, where no walk looks at them, so their start
  // fields never reach the comparators. This keeps the ranks known after a full reset.
  logic [9:0] key [16];
  logic       key_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      key[i] <= entry_enable[i] ? {1'b0, entry_start[9*i +: 9]} : 10'h200;
    end
  end

  // COMPARE MATRIX
  // ahead[i][j] is set when entry j precedes entry i. One comparator serves each pair.
  logic [15:0] ahead [16];
  logic        ahead_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (j < i) begin
          ahead[i][j] <= key[j] <= key[i];
        end else if (j > i) begin
          ahead[i][j] <= key[j] < key[i];
        end else begin
          ahead[i][j] <= 1'b0;
        end
      end
    end
  end

  // RANKS
  logic [3:0] rank [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      rank[i] <= count_ones(ahead[i]);
    end
  end

  function automatic logic [3:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int k = 0; k < 8; k++) begin
      pair[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quad[k] = {1'b0, pair[2*k]} + {1'b0, pair[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      octet[k] = {1'b0, quad[2*k]} + {1'b0, quad[2*k+1]};
    end
    // The diagonal is zero, so fifteen bits at most are set.
    count_ones = octet[0] + octet[1];
  endfunction

  // DONE PULSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid   <= 1'b0;
      ahead_valid <= 1'b0;
      sort_done   <= 1'b0;
    end else begin
      key_valid   <= sort_start;
      ahead_valid <= key_valid;
      sort_done   <= ahead_valid;
    end
  end

  // POSITION SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_select_valid <= 1'b0;
    end else begin
      list_select_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      list_select[i] <= select_valid && rank[i] == select_position;
    end
  end

endmodule
