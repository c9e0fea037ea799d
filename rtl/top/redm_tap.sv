// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the MBIST start and result registers.
module redm_tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic [95:0] mbist_result
);

  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam logic [3:0]  IR_IDCODE    = 4'b0010;
  localparam logic [3:0]  IR_MBIST_GO  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_RES = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A7E_5001;

  // State codes of the example encoding in IEEE 1149.1.
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // The clear reaches these flops without TCK, as the standard requires. Test mode holds it off.
  logic tap_clear_n;

  assign tap_clear_n = trst_n || test_mode;

  // CONTROLLER
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_clear_n) begin
    if (!tap_clear_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir;
  logic [3:0] ir_shift;

  always_ff @(posedge tck or negedge tap_clear_n) begin
    if (!tap_clear_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // MBIST FLAGS
  logic [1:0] flag_sync;
  logic       done_sync;
  logic       busy_sync;

  redm_sync #(
    .WIDTH (2)
  ) u_flag_sync (
    .clk      (tck),
    .async_in ({mbist_busy, mbist_done}),
    .sync_out (flag_sync)
  );

  assign done_sync = flag_sync[0];
  assign busy_sync = flag_sync[1];

  // DATA REGISTERS
  // One shift register serves every instruction, with TDI entering at the selected length.
  // The fail bits cross from clk without synchronizers. They are captured only while the
  // synchronized done flag is high, and they do not change while done is set in clk, so this
  // qualified crossing needs no more than the two-flop delay of the flag.
  logic [97:0] dr;
  logic [97:0] dr_capture;
  logic [97:0] dr_shifted;

  always_comb begin
    case (ir)
      IR_IDCODE:    dr_capture = {66'd0, IDCODE_VALUE};
      IR_MBIST_RES: dr_capture = {done_sync ? mbist_result : 96'd0, busy_sync, done_sync};
      default:      dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr[97:1]};
    case (ir)
      IR_IDCODE:    dr_shifted[31] = tdi;
      IR_MBIST_RES: dr_shifted[97] = tdi;
      default:      dr_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // MBIST START
  // A pulse of one TCK period, which the clk synchronizer always samples as TCK is far slower.
  always_ff @(posedge tck or negedge tap_clear_n) begin
    if (!tap_clear_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= state == UPDATE_DR && ir == IR_MBIST_GO && dr[0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge tap_clear_n) begin
    if (!tap_clear_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
