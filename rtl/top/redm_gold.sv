// Gold sequence generator for one n_SCID, paced by the partitions' credits.
module redm_gold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scid,
  input  logic        start,
  input  logic [4:0]  slot,
  input  logic [3:0]  symbol,
  input  logic [15:0] nid,
  input  logic [8:0]  carrier,
  input  logic        credit,
  output logic        gold_valid,
  output logic [3:0]  gold_bits
);

  localparam logic [9:0]  LAST_POSITION = 10'd818;
  localparam logic [12:0] JUMP = 13'd48;

  // C_INIT OPERANDS
  // Only the low 14 bits of (14 slot + symbol + 1)(2 N_ID + 1) survive the 2^17 scale modulo 2^31.
  logic        operand_valid;
  logic [8:0]  operand_sequence;
  logic [15:0] operand_nid;
  logic [12:0] operand_skip;

  always_ff @(posedge clk) begin
    operand_sequence <= {slot, 4'd0} - {3'd0, slot, 1'b0} + {5'd0, symbol} + 9'd1;
    operand_nid      <= nid;
    operand_skip     <= 13'd1600 + {2'd0, carrier, 2'd0} + {1'd0, carrier, 3'd0};
  end

  // PRODUCT
  logic        product_valid;
  logic [13:0] product_low;
  logic [8:0]  product_high;
  logic [15:0] product_nid;
  logic [12:0] product_skip;
  logic [13:0] odd_nid;

  assign odd_nid = {operand_nid[12:0], 1'b1};

  always_ff @(posedge clk) begin
    product_low  <= 14'(operand_sequence[4:0] * odd_nid);
    product_high <= 9'(operand_sequence[8:5] * odd_nid[8:0]);
    product_nid  <= operand_nid;
    product_skip <= operand_skip;
  end

  // SEQUENCE STATE
  typedef enum logic [1:0] {
    GOLD_IDLE,
    GOLD_SKIP,
    GOLD_RUN
  } gold_state_t;

  gold_state_t state;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [12:0] skip_left;
  logic [9:0]  position;
  logic [3:0]  outstanding;
  logic        send;
  logic [13:0] init_high;

  assign init_high = product_low + {product_high, 5'd0};
  assign send      = state == GOLD_RUN && outstanding != 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= start;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= GOLD_IDLE;
    end else if (product_valid) begin
      state <= GOLD_SKIP;
    end else if (state == GOLD_SKIP && skip_left == 13'd0) begin
      state <= GOLD_RUN;
    end else if (send && position == LAST_POSITION) begin
      state <= GOLD_IDLE;
    end
  end

  // The skip runs in jumps of 48 and ends in steps of 4, as 1,600 + 12N is a multiple of 4.
  always_ff @(posedge clk) begin
    if (product_valid) begin
      x1        <= 31'd1;
      x2        <= {init_high, product_nid, scid};
      skip_left <= product_skip;
      position  <= '0;
    end else if (state == GOLD_SKIP && skip_left >= JUMP) begin
      x1        <= x1_jump(x1);
      x2        <= x2_jump(x2);
      skip_left <= skip_left - JUMP;
    end else if ((state == GOLD_SKIP && skip_left != 13'd0) || send) begin
      x1        <= x1_step(x1);
      x2        <= x2_step(x2);
      skip_left <= skip_left - {10'd0, |skip_left, 2'd0};
      position  <= position + {9'd0, send};
    end
  end

  // x1(n + 31) = x1(n + 3) + x1(n) and x2(n + 31) = x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n).
  // Bit k of a state holds x(i + k).
  function automatic logic [30:0] x1_shift(input logic [30:0] value);
    x1_shift = {value[3] ^ value[0], value[30:1]};
  endfunction

  function automatic logic [30:0] x2_shift(input logic [30:0] value);
    x2_shift = {value[3] ^ value[2] ^ value[1] ^ value[0], value[30:1]};
  endfunction

  function automatic logic [30:0] x1_jump(input logic [30:0] value);
    x1_jump = value;
    for (int s = 0; s < 48; s++) begin
      x1_jump = x1_shift(x1_jump);
    end
  endfunction

  function automatic logic [30:0] x2_jump(input logic [30:0] value);
    x2_jump = value;
    for (int s = 0; s < 48; s++) begin
      x2_jump = x2_shift(x2_jump);
    end
  endfunction

  function automatic logic [30:0] x1_step(input logic [30:0] value);
    x1_step = value;
    for (int s = 0; s < 4; s++) begin
      x1_step = x1_shift(x1_step);
    end
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] value);
    x2_step = value;
    for (int s = 0; s < 4; s++) begin
      x2_step = x2_shift(x2_step);
    end
  endfunction

  // CREDIT LOOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      gold_valid  <= 1'b0;
    end else begin
      outstanding <= outstanding + {3'd0, send} - {3'd0, credit};
      gold_valid  <= send;
    end
  end

  always_ff @(posedge clk) begin
    gold_bits <= x1[3:0] ^ x2[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst_n && credit) begin
      assert (outstanding != 4'd0);
    end
  end

endmodule
