// Strips the QPSK pilot symbol for both n_SCID values and despreads the length-2 frequency cover.
module redm_dmrs (
  input  logic             clk,
  input  logic             dispatch_dmrs,
  input  logic [7:0]       dispatch_gold,
  input  logic [127:0]     selected,
  output logic [7:0][33:0] values  // {Q, I}, 17 bits each, saturated in the crossbar
);

  // CONTROL ALIGNMENT
  logic [2:0]      delay_dmrs;
  logic [2:0][7:0] delay_gold;

  always_ff @(posedge clk) begin
    delay_dmrs <= {delay_dmrs[1:0], dispatch_dmrs};
    delay_gold <= {delay_gold[1:0], dispatch_gold};
  end

  // BANK SELECT STAGE
  // I+Q and I-Q of every lane do not depend on the gold bits, so they are formed here and
  // registered with the word. 18 bits, because I = Q = -32768 gives -65,536.
  logic [127:0] word;
  logic [17:0]  lane_sum [4];
  logic [17:0]  lane_difference [4];

  always_ff @(posedge clk) begin
    word <= selected;
    for (int j = 0; j < 4; j++) begin
      lane_sum[j]        <= 18'($signed(selected[32 * j +: 16])) + 18'($signed(selected[32 * j + 16 +: 16]));
      lane_difference[j] <= 18'($signed(selected[32 * j +: 16])) - 18'($signed(selected[32 * j + 16 +: 16]));
    end
  end

  // DESPREAD
  // With a, b = +-1 the stripped I is +-(I+Q) or +-(I-Q), and so is the stripped Q. Port p
  // adds lane p/2 and lane p/2 + 2, the second negated for odd ports. The two signed
  // terms are added as inverted-or-not operands plus the count of inverted ones.
  function automatic logic [16:0] despread(input logic [17:0] low, input logic low_minus,
                                           input logic [17:0] high, input logic high_minus);
    logic [18:0] first;
    logic [18:0] second;
    logic [18:0] correction;
    logic [18:0] sum;
    logic [18:0] carry;
    first      = 19'($signed(low)) ^ {19{low_minus}};
    second     = 19'($signed(high)) ^ {19{high_minus}};
    correction = {17'd0, low_minus & high_minus, low_minus ^ high_minus};
    sum        = first ^ second ^ correction;
    carry      = ((first & second) | (first & correction) | (second & correction)) << 1;
    return 17'($signed(sum + carry) >>> 2);
  endfunction

  logic [33:0]      pilot [2][4];
  logic [7:0][33:0] result;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 4; p++) begin
        logic [3:0] gold;
        logic       minus;
        logic [1:0] low;
        logic [1:0] high;
        gold  = delay_gold[2][4 * s +: 4];
        minus = p % 2 == 1;
        low   = gold[1:0];
        high  = gold[3:2];
        // I: a = b takes I+Q, else I-Q, negated when a = -1.
        // Q: a = b takes I-Q negated when b = +1, else I+Q negated when a = -1.
        pilot[s][p][16:0] = despread(
          (low[0] ^ low[1]) ? lane_difference[p / 2] : lane_sum[p / 2], low[0],
          (high[0] ^ high[1]) ? lane_difference[p / 2 + 2] : lane_sum[p / 2 + 2], high[0] ^ minus);
        pilot[s][p][33:17] = despread(
          (low[0] ^ low[1]) ? lane_sum[p / 2] : lane_difference[p / 2], (low[0] ^ low[1]) ? low[0] : ~low[1],
          (high[0] ^ high[1]) ? lane_sum[p / 2 + 2] : lane_difference[p / 2 + 2],
          ((high[0] ^ high[1]) ? high[0] : ~high[1]) ^ minus);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (delay_dmrs[2]) begin
        result[p] = pilot[0][p];
      end else begin
        result[p] = {word[32 * p + 31], word[32 * p + 16 +: 16], word[32 * p + 15], word[32 * p +: 16]};
      end
      result[p + 4] = pilot[1][p];
    end
  end

  always_ff @(posedge clk) begin
    values <= result;
  end

endmodule
