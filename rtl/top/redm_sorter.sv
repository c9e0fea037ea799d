// Rank sorter for the active table: start PRB ascending, ties by allocation index.
module redm_sorter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sort_start,
  input  logic [143:0] entry_start,
  input  logic [15:0]  entry_enable,
  output logic         sort_done,
  input  logic         select_valid,
  input  logic [3:0]   select_position,
  output logic         list_select_valid,
  output logic [15:0]  list_select
);

  // The ranks are formed one entry per cycle. A sort takes eighteen cycles and runs only after a
  // reset or an activation, ahead of a sixteen-cycle broadcast, so it is never on a walk's path.

  // KEYS
  // Disabled entries go to the end of the list, where no walk looks at them, so their start
  // fields never reach the comparators. This keeps the ranks known after a full reset.
  logic [9:0] key [16];

  always_ff @(posedge clk) begin
    if (sort_start) begin
      for (int i = 0; i < 16; i++) begin
        key[i] <= entry_enable[i] ? {1'b0, entry_start[9*i +: 9]} : 10'h200;
      end
    end
  end

  // COMPARE
  // ahead[j] is set when entry j precedes the candidate entry.
  logic       compare_valid;
  logic [3:0] compare_index;
  logic [9:0] candidate;
  logic [15:0] ahead;
  logic       count_valid;
  logic [3:0] count_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_index <= '0;
    end else if (sort_start) begin
      compare_valid <= 1'b1;
      compare_index <= '0;
    end else if (compare_valid) begin
      compare_valid <= compare_index != 4'd15;
      compare_index <= compare_index + 4'd1;
    end
  end

  assign candidate = key[compare_index];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      ahead[j] <= key[j] < candidate || (key[j] == candidate && j < 32'(compare_index));
    end
    count_index <= compare_index;
  end

  // RANKS
  logic [3:0] rank [16];

  always_ff @(posedge clk) begin
    if (count_valid) begin
      rank[count_index] <= count_ones(ahead);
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
    // The candidate never precedes itself, so fifteen bits at most are set.
    count_ones = octet[0] + octet[1];
  endfunction

  // DONE PULSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      sort_done   <= 1'b0;
    end else begin
      count_valid <= compare_valid;
      sort_done   <= count_valid && count_index == 4'd15;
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
