// MBIST of the gate-level netlist, started and read back through the TAP.
`timescale 1ns/1ps
module mbist_gate_tb;

  localparam int      MACROS      = 96;
  localparam int      CYCLE_LIMIT = 20000;
  localparam int      WAIT_LIMIT  = 40000;
  localparam realtime HALF_PERIOD = 0.452ns;
  localparam realtime DRIVE_DELAY = 0.1ns;

  localparam logic [3:0] IR_CAPTURE      = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b1001;

  // CLOCKS
  // ctl_clk rises with every second clk edge, as the chip's divider gives it.
  logic clk;
  logic ctl_clk;
  bit   ctl_phase;
  int   cycle;

  initial begin
    clk       = 1'b0;
    ctl_clk   = 1'b0;
    ctl_phase = 1'b0;
    #1ns;
    forever begin
      ctl_phase = !ctl_phase;
      clk       = 1'b1;
      ctl_clk   = ctl_phase;
      #(HALF_PERIOD);
      clk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  // TAP
  // The main testbench's TAP driver passes bit-selects as task outputs, which Icarus 13 does not
  // handle, so this bench drives the TAP itself with the same protocol and a 25 MHz tck.
  localparam realtime TCK_HALF  = 20ns;
  localparam realtime TCK_PHASE = 13.37ns;   // unrelated to clk

  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire  tdo;
  logic tdo_bit;

  initial begin
    tck    = 1'b0;
    trst_n = 1'b1;
    tms    = 1'b1;
    tdi    = 1'b0;
    #0.1ns;
    trst_n = 1'b0;
    #(TCK_PHASE);
    trst_n = 1'b1;
    forever begin
      #(TCK_HALF);
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
    end
  end

  // tms and tdi change just after the falling edge, and tdo is taken on the rising edge.
  task automatic tap_bit(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_bit = tdo;
    @(negedge tck);
    #(DRIVE_DELAY);
  endtask

  task automatic tap_logic_reset();
    @(negedge tck);
    #(DRIVE_DELAY);
    repeat (5) tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle and back to it.
  logic [3:0]  ir_captured;
  logic [97:0] dr_shifted;

  task automatic tap_ir_scan(input logic [3:0] instruction);
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
    tap_bit(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_bit(i == 3, instruction[i]);
      ir_captured[i] = tdo_bit;
    end
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
  endtask

  task automatic tap_dr_scan(input int length, input logic [97:0] shift_in);
    dr_shifted = '0;
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
    tap_bit(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_bit(i == length - 1, shift_in[i]);
      dr_shifted[i] = tdo_bit;
    end
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
  endtask

  // DUT
  logic         rst_n;
  logic         ctl_rst_n;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [127:0] ing0_tdata = '0, ing1_tdata = '0, ing2_tdata = '0, ing3_tdata = '0;
  logic [127:0] ing4_tdata = '0, ing5_tdata = '0, ing6_tdata = '0, ing7_tdata = '0;
  logic [8:0]   ing0_tuser = '0, ing1_tuser = '0, ing2_tuser = '0, ing3_tuser = '0;
  logic [8:0]   ing4_tuser = '0, ing5_tuser = '0, ing6_tuser = '0, ing7_tuser = '0;
  logic         ing0_tvalid = 0, ing1_tvalid = 0, ing2_tvalid = 0, ing3_tvalid = 0;
  logic         ing4_tvalid = 0, ing5_tvalid = 0, ing6_tvalid = 0, ing7_tvalid = 0;
  logic         ing0_tlast = 0, ing1_tlast = 0, ing2_tlast = 0, ing3_tlast = 0;
  logic         ing4_tlast = 0, ing5_tlast = 0, ing6_tlast = 0, ing7_tlast = 0;
  wire          ing0_tready, ing1_tready, ing2_tready, ing3_tready;
  wire          ing4_tready, ing5_tready, ing6_tready, ing7_tready;
  wire  [511:0] egr_tdata;
  wire          egr_tvalid;
  wire          egr_tlast;
  wire  [23:0]  egr_tuser;
  logic         egr_tready = 1;
  logic [11:0]  csr_awaddr = '0, csr_araddr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_awvalid = 0, csr_wvalid = 0, csr_bready = 1, csr_arvalid = 0, csr_rready = 1;
  wire          csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid;
  wire  [1:0]   csr_bresp, csr_rresp;
  wire  [31:0]  csr_rdata;

  zircon_redm dut (.*);

  // RESULT
  function automatic string macro_name(input int macro);
    int bank;
    bank = macro % 12;
    if (bank < 4) begin
      return $sformatf("macro %0d (partition %0d, grid bank %0d)", macro, macro / 12, bank);
    end
    return $sformatf("macro %0d (partition %0d, queue bank %0d)", macro, macro / 12, bank - 4);
  endfunction

  // SEQUENCE
  int start_cycle;
  int mbist_cycles;
  int failures;
  int failing;
  bit busy_seen;

  initial begin
    failures  = 0;
    busy_seen = 1'b0;

    // Full reset: rst_n for 16 clk cycles, ctl_rst_n with it, trst_n at power-up.
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    #0.1ns;
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (32) @(posedge clk);

    // Start by MBIST_START, with a 1 in its one-bit register at Update-DR.
    tap_logic_reset();
    tap_ir_scan(IR_MBIST_START);
    if (ir_captured !== IR_CAPTURE) begin
      $display("MBIST-GATE FAIL: IR captured %b, expected %b", ir_captured, IR_CAPTURE);
      failures++;
    end
    tap_dr_scan(1, 98'd1);
    start_cycle = cycle;
    $display("MBIST started through the TAP at cycle %0d", start_cycle);
    $fflush();

    // Poll done and busy, the first two bits of MBIST_RESULT.
    tap_ir_scan(IR_MBIST_RESULT);
    forever begin
      tap_dr_scan(2, 98'd0);
      if (dr_shifted[1] === 1'b1) begin
        busy_seen = 1'b1;
      end
      if (dr_shifted[1:0] === 2'b01) begin
        break;
      end
      if (cycle - start_cycle > WAIT_LIMIT) begin
        $display("MBIST-GATE FAIL: not done after %0d cycles, done %b busy %b", cycle - start_cycle,
                 dr_shifted[0], dr_shifted[1]);
        $finish;
      end
    end
    mbist_cycles = cycle - start_cycle;
    $display("MBIST done within %0d cycles of the start (upper bound, polled through the TAP)", mbist_cycles);
    if (!busy_seen) begin
      $display("MBIST-GATE FAIL: busy never read high");
      failures++;
    end
    if (mbist_cycles > CYCLE_LIMIT) begin
      $display("MBIST-GATE FAIL: %0d cycles, limit %0d", mbist_cycles, CYCLE_LIMIT);
      failures++;
    end

    // Read all 98 bits: done, busy and one fail bit per macro.
    tap_dr_scan(98, 98'd0);
    if (dr_shifted[1:0] !== 2'b01) begin
      $display("MBIST-GATE FAIL: result read done %b busy %b", dr_shifted[0], dr_shifted[1]);
      failures++;
    end
    failing = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (dr_shifted[2 + macro] !== 1'b0) begin
        $display("%s: FAIL (bit %b)", macro_name(macro), dr_shifted[2 + macro]);
        failing++;
      end
    end
    $display("MBIST_RESULT %025h", dr_shifted);
    if (failing == 0 && failures == 0) begin
      $display("MBIST-GATE PASS: %0d of %0d macros, %0d cycles", MACROS, MACROS, mbist_cycles);
    end else begin
      $display("MBIST-GATE FAIL: %0d of %0d macros failing, %0d other errors", failing, MACROS, failures);
    end
    $finish;
  end

endmodule
