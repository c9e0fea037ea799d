// MBIST of the gate-level netlist, played line by line from the MBIST sequence of the hand-off.
`timescale 1ns/1ps
module mbist_gate_tb;

  localparam int      RESULT_BITS = 98;
  localparam realtime HALF_PERIOD = 0.452ns;
  localparam realtime DRIVE_DELAY = 0.1ns;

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
    tck = 1'b0;
    tdi = 1'b0;
    #(TCK_PHASE);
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
  logic [RESULT_BITS-1:0] tap_shifted;

  task automatic tap_ir_scan(input int length, input logic [RESULT_BITS-1:0] shift_in);
    tap_shifted = '0;
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
    tap_bit(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_bit(i == length - 1, shift_in[i]);
      tap_shifted[i] = tdo_bit;
    end
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
  endtask

  task automatic tap_dr_scan(input int length, input logic [RESULT_BITS-1:0] shift_in);
    tap_shifted = '0;
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
    tap_bit(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_bit(i == length - 1, shift_in[i]);
      tap_shifted[i] = tdo_bit;
    end
    tap_bit(1'b1, 1'b0);
    tap_bit(1'b0, 1'b0);
  endtask

  // DUT
  logic         rst_n;
  logic         ctl_rst_n;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  logic         scan_en;
  logic         test_mode;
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

  // CONTROL PORT
  // One AXI4-Lite transfer at a time on ctl_clk, driven just after its rising edge.
  localparam int CSR_TIMEOUT = 64;
  logic [31:0] csr_value;
  int          csr_stuck;

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    csr_awaddr  = address;
    csr_awvalid = 1'b1;
    csr_wdata   = data;
    csr_wstrb   = 4'hF;
    csr_wvalid  = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!(csr_awready && csr_wready) && waited < CSR_TIMEOUT);
    #(DRIVE_DELAY);
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    while (!csr_bvalid && waited < CSR_TIMEOUT) begin
      @(posedge ctl_clk);
      waited++;
    end
    #(DRIVE_DELAY);
    if (waited >= CSR_TIMEOUT) begin
      csr_stuck++;
    end
  endtask

  task automatic csr_read(input logic [11:0] address);
    int waited;
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    csr_araddr  = address;
    csr_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!csr_arready && waited < CSR_TIMEOUT);
    #(DRIVE_DELAY);
    csr_arvalid = 1'b0;
    while (!csr_rvalid && waited < CSR_TIMEOUT) begin
      @(posedge ctl_clk);
      waited++;
    end
    csr_value = csr_rdata;
    #(DRIVE_DELAY);
    if (waited >= CSR_TIMEOUT) begin
      csr_stuck++;
      csr_value = 'x;
    end
  endtask

  // SEQUENCE FILE
  // Lines of the other port than +port= selects are skipped, and so are comments and blank lines.
  // Words are read into wide vectors, because Icarus 13 scans no string variable.
  typedef logic [8*1024-1:0] line_t;
  typedef logic [8*64-1:0]   word_t;

  word_t port;
  line_t path;
  int    file;
  int    line_number;
  int    played;
  int    skipped;
  int    errors;
  int    failing;
  int    macros;
  int    start_cycle;
  bit    done_seen;
  logic [RESULT_BITS-1:0] tap_result;
  logic [31:0]            csr_results [1024];   // by word address
  bit                     csr_read_done [1024];

  function automatic bit agrees(input logic [RESULT_BITS-1:0] value, input logic [RESULT_BITS-1:0] expected,
                                 input logic [RESULT_BITS-1:0] mask);
    return ((value ^ expected) & mask) === '0;
  endfunction

  // A result error is a read that differs from a good part, which a fault run expects. Every
  // other error means that the sequence could not be played.
  int result_errors;

  task automatic step_error(input string text);
    $display("MBIST-GATE FAIL: line %0d: %s", line_number, text);
    errors++;
  endtask

  task automatic result_error(input string text);
    $display("MBIST-GATE FAIL: line %0d: result: %s", line_number, text);
    result_errors++;
  endtask

  function automatic logic [7:0] first_character(input word_t word);
    for (int i = $bits(word) / 8 - 1; i >= 0; i--) begin
      if (word[8 * i +: 8] != 8'd0) begin
        return word[8 * i +: 8];
      end
    end
    return 8'd0;
  endfunction

  task automatic play_pin(input line_t line);
    word_t name;
    int    value;
    name = '0;
    if ($sscanf(line, "pin %s %d", name, value) != 2) begin
      step_error("cannot read the pin line");
      return;
    end
    if (name == "test_mode") begin
      test_mode = value[0];
    end else if (name == "scan_en") begin
      scan_en = value[0];
    end else if (name == "tms") begin
      tms = value[0];
    end else if (name == "trst_n") begin
      trst_n = value[0];
    end else if (name == "rst_n") begin
      rst_n = value[0];
    end else if (name == "ctl_rst_n") begin
      ctl_rst_n = value[0];
    end else begin
      step_error($sformatf("no pin %0s", name));
    end
  endtask

  task automatic play_tap(input line_t line);
    word_t                  operation;
    int                     length;
    int                     limit;
    int                     polls;
    logic [RESULT_BITS-1:0] value;
    logic [RESULT_BITS-1:0] expected;
    logic [RESULT_BITS-1:0] mask;
    operation = '0;
    void'($sscanf(line, "tap %s", operation));
    if (operation == "reset") begin
      tap_logic_reset();
    end else if (operation == "ir") begin
      if ($sscanf(line, "tap ir %d %h expect %h mask %h", length, value, expected, mask) != 4) begin
        step_error("cannot read the tap ir line");
        return;
      end
      tap_ir_scan(length, value);
      if (!agrees(tap_shifted, expected, mask)) begin
        step_error($sformatf("IR captured %h, expected %h under mask %h", tap_shifted, expected, mask));
      end
    end else if (operation == "dr") begin
      mask = '0;
      expected = '0;
      if ($sscanf(line, "tap dr %d %h expect %h mask %h", length, value, expected, mask) < 2) begin
        step_error("cannot read the tap dr line");
        return;
      end
      tap_dr_scan(length, value);
      tap_result = tap_shifted;
      start_cycle = cycle;
      if (!agrees(tap_shifted, expected, mask)) begin
        result_error($sformatf("DR read %h, expected %h under mask %h", tap_shifted, expected, mask));
      end
    end else if (operation == "poll") begin
      if ($sscanf(line, "tap poll %d %h expect %h mask %h limit %d", length, value, expected, mask, limit) != 5)
      begin
        step_error("cannot read the tap poll line");
        return;
      end
      polls = 0;
      do begin
        tap_dr_scan(length, value);
        polls++;
      end while (!agrees(tap_shifted, expected, mask) && polls < limit);
      if (!agrees(tap_shifted, expected, mask)) begin
        step_error($sformatf("poll not met after %0d scans, read %h", polls, tap_shifted));
      end else begin
        done_seen = 1'b1;
        $display("MBIST done within %0d cycles of the start, %0d polls through the TAP", cycle - start_cycle,
                 polls);
      end
    end else begin
      step_error($sformatf("no tap operation %0s", operation));
    end
  endtask

  task automatic play_csr(input line_t line);
    word_t       operation;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int          limit;
    int          polls;
    operation = '0;
    void'($sscanf(line, "csr %s", operation));
    if (operation == "write") begin
      if ($sscanf(line, "csr write %h %h", address, data) != 2) begin
        step_error("cannot read the csr write line");
        return;
      end
      csr_write(address, data);
      start_cycle = cycle;
    end else if (operation == "read") begin
      if ($sscanf(line, "csr read %h expect %h mask %h", address, expected, mask) != 3) begin
        step_error("cannot read the csr read line");
        return;
      end
      csr_read(address);
      csr_results[address[11:2]]   = csr_value;
      csr_read_done[address[11:2]] = 1'b1;
      if (((csr_value ^ expected) & mask) !== '0) begin
        result_error($sformatf("register %h read %h, expected %h under mask %h", address, csr_value, expected,
                               mask));
      end
    end else if (operation == "poll") begin
      if ($sscanf(line, "csr poll %h expect %h mask %h limit %d", address, expected, mask, limit) != 4) begin
        step_error("cannot read the csr poll line");
        return;
      end
      polls = 0;
      do begin
        csr_read(address);
        polls++;
      end while (((csr_value ^ expected) & mask) !== '0 && polls < limit);
      if (((csr_value ^ expected) & mask) !== '0) begin
        step_error($sformatf("poll not met after %0d reads, read %h", polls, csr_value));
      end else begin
        done_seen = 1'b1;
        $display("MBIST done within %0d cycles of the start, %0d polls through the control port",
                 cycle - start_cycle, polls);
      end
    end else begin
      step_error($sformatf("no csr operation %0s", operation));
    end
    if (csr_stuck > 0) begin
      step_error("the control port did not answer");
      csr_stuck = 0;
    end
  endtask

  // A macro line names the result bit of one macro on either port.
  task automatic play_macro(input line_t line);
    int    number;
    word_t name;
    word_t master;
    int    tap_bit_index;
    logic [11:0] address;
    int    address_bit;
    int    expected;
    logic  value;
    name   = '0;
    master = '0;
    if ($sscanf(line, "macro %d %s %s tap %d csr %h %d expect %d", number, name, master, tap_bit_index, address,
                address_bit, expected) != 7) begin
      step_error("cannot read the macro line");
      return;
    end
    macros++;
    if (port == "tap") begin
      value = tap_bit_index < RESULT_BITS ? tap_result[tap_bit_index] : 1'bx;
    end else if (csr_read_done[address[11:2]]) begin
      value = csr_results[address[11:2]][address_bit];
    end else begin
      step_error($sformatf("register %h was not read before macro %0d", address, number));
      return;
    end
    if (value !== expected[0]) begin
      $display("macro %0d %0s %0s: FAIL (bit %b)", number, name, master, value);
      failing++;
    end
  endtask

  initial begin
    errors        = 0;
    result_errors = 0;
    failing       = 0;
    macros        = 0;
    played      = 0;
    skipped     = 0;
    line_number = 0;
    csr_stuck   = 0;
    start_cycle = 0;
    done_seen   = 1'b0;
    tap_result  = 'x;
    port = '0;
    path = '0;
    if (!$value$plusargs("port=%s", port)) begin
      port = "tap";
    end
    if (port != "tap" && port != "csr") begin
      $display("MBIST-GATE FAIL: +port=%0s, expected tap or csr", port);
      $finish;
    end
    if (!$value$plusargs("sequence=%s", path)) begin
      $display("MBIST-GATE FAIL: no +sequence=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MBIST-GATE FAIL: cannot open %0s", path);
      $finish;
    end
    $display("MBIST sequence %0s, %0s lines", path, port);

    while (!$feof(file)) begin
      line_t line;
      word_t word;
      int    count;
      line = '0;
      word = '0;
      if ($fgets(line, file) == 0) begin
        break;
      end
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || first_character(word) == "#") begin
        continue;
      end
      if ((word == "tap" || word == "csr") && word != port) begin
        skipped++;
        continue;
      end
      played++;
      if (word == "pin") begin
        play_pin(line);
      end else if (word == "clk") begin
        if ($sscanf(line, "clk %d", count) != 1) begin
          step_error("cannot read the clk line");
        end else begin
          repeat (count) @(posedge clk);
          #(DRIVE_DELAY);
        end
      end else if (word == "tap") begin
        play_tap(line);
      end else if (word == "csr") begin
        play_csr(line);
      end else if (word == "macro") begin
        play_macro(line);
      end else begin
        step_error($sformatf("cannot read %0s", word));
      end
      $fflush();
    end
    $fclose(file);

    // VERDICT
    if (port == "tap") begin
      $display("MBIST result %h", tap_result);
    end
    $display("%0d lines played, %0d of the other port skipped", played, skipped);
    if (!done_seen) begin
      step_error("no poll saw MBIST done");
    end
    if (macros == 0) begin
      step_error("the sequence names no macro");
    end
    if (errors == 0 && result_errors == 0 && failing == 0) begin
      $display("MBIST-GATE PASS: %0d of %0d macros", macros, macros);
    end else begin
      $display("MBIST-GATE FAIL: %0d of %0d macros failing, %0d result errors, %0d other errors", failing, macros,
               result_errors, errors);
    end
    $finish;
  end

endmodule
