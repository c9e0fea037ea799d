// IEEE 1149.1 TAP driver with its own free-running 25 MHz tck.
module zircon_redm_tb_tap (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 20.0ns;
  localparam realtime START_PHASE = 13.37ns;   // unrelated to clk
  localparam realtime DRIVE_DELAY = 1.0ns;

  bit running;
  bit parked;

  // CLOCK AND POWER-UP RESET
  // The clock stops only after a falling edge, so it is always parked low.
  initial begin
    tck     = 1'b0;
    trst_n  = 1'b1;
    tms     = 1'b0;
    tdi     = 1'b0;
    running = 1'b1;
    parked  = 1'b0;
    #0.1ns;
    trst_n = 1'b0;
    #(START_PHASE);
    trst_n = 1'b1;
    forever begin
      if (!running) begin
        parked = 1'b1;
        wait (running);
        parked = 1'b0;
      end
      #(HALF_PERIOD);
      tck = 1'b1;
      #(HALF_PERIOD);
      tck = 1'b0;
    end
  end

  // One tck cycle: tms and tdi change just after the falling edge, and tdo is taken on the rising edge.
  task automatic clock_bit(input logic tms_bit, input logic tdi_bit, output logic tdo_bit);
    tms = tms_bit;
    tdi = tdi_bit;
    if (!running) begin
      #(DRIVE_DELAY);
      running = 1'b1;
    end
    @(posedge tck);
    tdo_bit = tdo;
    @(negedge tck);
    #(DRIVE_DELAY);
  endtask

  task automatic align();
    if (running) begin
      @(negedge tck);
      #(DRIVE_DELAY);
    end
  endtask

  // TAP RESET
  // tck is left stopped, so that the scan that follows starts on the first edge after trst_n rises.
  task automatic reset_pulse(input int width_ns);
    running = 1'b0;
    wait (parked);
    #5ns;
    trst_n = 1'b0;
    #(width_ns * 1ns);
    trst_n = 1'b1;
  endtask

  task automatic restart();
    if (!running) begin
      #(HALF_PERIOD);
      running = 1'b1;
    end
  endtask

  // Test-Logic-Reset by tms, then Run-Test/Idle.
  task automatic logic_reset();
    logic unused;
    align();
    repeat (5) clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
  endtask

  // IR SCAN
  // Every scan starts with one edge at tms low, which moves Test-Logic-Reset or Run-Test/Idle to Run-Test/Idle.
  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    align();
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      clock_bit(i == 3, instruction[i], captured[i]);
    end
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
  endtask

  // DR SCAN
  // LSB first. Bits past the length are returned as zero.
  task automatic dr_scan(input int length, input logic [127:0] shift_in, output logic [127:0] shift_out);
    logic unused;
    align();
    shift_out = '0;
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      clock_bit(i == length - 1, shift_in[i], shift_out[i]);
    end
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
  endtask

  // Left in Shift-DR with tms low, for a reset with tck stopped in mid-scan.
  task automatic dr_scan_open(input int length, input logic [127:0] shift_in, output logic [127:0] shift_out);
    logic unused;
    align();
    shift_out = '0;
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b1, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    clock_bit(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      clock_bit(1'b0, shift_in[i], shift_out[i]);
    end
  endtask

endmodule
