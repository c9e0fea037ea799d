// Self-checking top-level testbench of zircon_redm, driven by the vector files of one test case.
module zircon_redm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      STEP_DEPTH  = 4096;
  localparam int      ERROR_LIMIT = 10;
  localparam realtime DRIVE_DELAY = 0.1ns;   // after the clock edge, see the control port model
  localparam realtime RESET_LEAD  = 0.05ns;  // rst_n ahead of a ctl_clk edge

  // CLOCKS AND RESETS
  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;

  real     period_ns;
  realtime half_period;
  realtime clk_period;
  bit      ctl_phase;
  int      cycle;                     // rising edges of clk

  initial begin
    period_ns = 0.9042;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    half_period = $rtoi(period_ns * 500.0 + 0.5) * 1ps;
    clk_period  = 2 * half_period;
    clk         = 1'b0;
    ctl_clk     = 1'b0;
    ctl_phase   = 1'b0;
    cycle       = 0;
    #1ns;
    forever begin
      ctl_phase = !ctl_phase;
      clk       = 1'b1;
      ctl_clk   = ctl_phase;
      #(half_period);
      clk = 1'b0;
      #(half_period);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    rst_n = 1'b1;
    #0.1ns;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  end

  // DESIGN
  logic [127:0] ing_tdata  [8];
  logic         ing_tvalid [8];
  logic         ing_tready [8];
  logic         ing_tlast  [8];
  logic [8:0]   ing_tuser  [8];
  logic [511:0] egr_tdata;
  logic         egr_tvalid;
  logic         egr_tready;
  logic         egr_tlast;
  logic [23:0]  egr_tuser;
  logic [11:0]  csr_awaddr;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [11:0]  csr_araddr;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  assign scan_in = '0;

  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
  end

  zircon_redm dut (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .tck          (tck),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .trst_n       (trst_n),
    .ing0_tdata   (ing_tdata[0]),
    .ing0_tvalid  (ing_tvalid[0]),
    .ing0_tready  (ing_tready[0]),
    .ing0_tlast   (ing_tlast[0]),
    .ing0_tuser   (ing_tuser[0]),
    .ing1_tdata   (ing_tdata[1]),
    .ing1_tvalid  (ing_tvalid[1]),
    .ing1_tready  (ing_tready[1]),
    .ing1_tlast   (ing_tlast[1]),
    .ing1_tuser   (ing_tuser[1]),
    .ing2_tdata   (ing_tdata[2]),
    .ing2_tvalid  (ing_tvalid[2]),
    .ing2_tready  (ing_tready[2]),
    .ing2_tlast   (ing_tlast[2]),
    .ing2_tuser   (ing_tuser[2]),
    .ing3_tdata   (ing_tdata[3]),
    .ing3_tvalid  (ing_tvalid[3]),
    .ing3_tready  (ing_tready[3]),
    .ing3_tlast   (ing_tlast[3]),
    .ing3_tuser   (ing_tuser[3]),
    .ing4_tdata   (ing_tdata[4]),
    .ing4_tvalid  (ing_tvalid[4]),
    .ing4_tready  (ing_tready[4]),
    .ing4_tlast   (ing_tlast[4]),
    .ing4_tuser   (ing_tuser[4]),
    .ing5_tdata   (ing_tdata[5]),
    .ing5_tvalid  (ing_tvalid[5]),
    .ing5_tready  (ing_tready[5]),
    .ing5_tlast   (ing_tlast[5]),
    .ing5_tuser   (ing_tuser[5]),
    .ing6_tdata   (ing_tdata[6]),
    .ing6_tvalid  (ing_tvalid[6]),
    .ing6_tready  (ing_tready[6]),
    .ing6_tlast   (ing_tlast[6]),
    .ing6_tuser   (ing_tuser[6]),
    .ing7_tdata   (ing_tdata[7]),
    .ing7_tvalid  (ing_tvalid[7]),
    .ing7_tready  (ing_tready[7]),
    .ing7_tlast   (ing_tlast[7]),
    .ing7_tuser   (ing_tuser[7]),
    .egr_tdata    (egr_tdata),
    .egr_tvalid   (egr_tvalid),
    .egr_tready   (egr_tready),
    .egr_tlast    (egr_tlast),
    .egr_tuser    (egr_tuser),
    .csr_awaddr   (csr_awaddr),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_bresp    (csr_bresp),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_araddr   (csr_araddr),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // BUS FUNCTIONAL MODELS
  int gates [8];
  int sent  [8];
  int beats [8];
  int egress_line;
  int egress_lines;
  int egress_errors;
  int control_errors;

  for (genvar s = 0; s < 8; s++) begin : g_ingress
    zircon_redm_tb_ingress #(
      .STREAM (s)
    ) u_ingress (
      .clk    (clk),
      .gate   (gates[s]),
      .tdata  (ing_tdata[s]),
      .tvalid (ing_tvalid[s]),
      .tready (ing_tready[s]),
      .tlast  (ing_tlast[s]),
      .tuser  (ing_tuser[s]),
      .sent   (sent[s]),
      .beats  (beats[s])
    );
  end

  zircon_redm_tb_egress u_egress (
    .clk      (clk),
    .rst_n    (rst_n),
    .tdata    (egr_tdata),
    .tvalid   (egr_tvalid),
    .tready   (egr_tready),
    .tlast    (egr_tlast),
    .tuser    (egr_tuser),
    .line     (egress_line),
    .lines    (egress_lines),
    .errors   (egress_errors)
  );

  zircon_redm_tb_axil u_csr (
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .awaddr    (csr_awaddr),
    .awvalid   (csr_awvalid),
    .awready   (csr_awready),
    .wdata     (csr_wdata),
    .wstrb     (csr_wstrb),
    .wvalid    (csr_wvalid),
    .wready    (csr_wready),
    .bresp     (csr_bresp),
    .bvalid    (csr_bvalid),
    .bready    (csr_bready),
    .araddr    (csr_araddr),
    .arvalid   (csr_arvalid),
    .arready   (csr_arready),
    .rdata     (csr_rdata),
    .rresp     (csr_rresp),
    .rvalid    (csr_rvalid),
    .rready    (csr_rready),
    .errors    (control_errors)
  );

  zircon_redm_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ERRORS AND VERDICT
  int bench_errors;
  int watchdog_limit;
  int step;
  int step_count;
  bit concluding;

  initial begin
    bench_errors   = 0;
    watchdog_limit = 0;
    concluding     = 1'b0;
    for (int s = 0; s < 8; s++) begin
      gates[s] = 0;
    end
  end

  function automatic int error_count();
    return bench_errors + egress_errors + control_errors;
  endfunction

  // The verdict waits a picosecond, so that no message of the same edge can follow it.
  task automatic fail(input string reason);
    if (!concluding) begin
      concluding = 1'b1;
      #1ps;
      $display("%s", reason);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    if (error_count() >= ERROR_LIMIT) begin
      fail($sformatf("stopped after %0d errors", error_count()));
    end
    if (watchdog_limit > 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles, step %0d, egress line %0d of %0d", cycle, step, egress_line, egress_lines));
    end
  end

  // RESET CHECKS
  task automatic check_core_outputs_idle();
    for (int s = 0; s < 8; s++) begin
      if (ing_tready[s]) begin
        $display("ERROR reset: ing%0d_tready high while rst_n is low (cycle %0d)", s, cycle);
        bench_errors = bench_errors + 1;
      end
    end
    if (egr_tvalid) begin
      $display("ERROR reset: egr_tvalid high while rst_n is low (cycle %0d)", cycle);
      bench_errors = bench_errors + 1;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      check_core_outputs_idle();
    end
  end

  // SYMBOL CYCLES
  // Started from the last tlast beat of the eight streams after the step, ended by the first egress tlast of that symbol.
  bit         measure_armed;
  bit         measure_running;
  bit         measure_ready_low;
  int         measure_kind;           // 1 single user, 2 two users
  bit         measure_tlast [8];
  int         measure_start;
  logic [3:0] measure_symbol;
  int         symbol_cycles [3];      // largest of each kind
  int         figure_mbist;

  initial begin
    measure_armed     = 1'b0;
    measure_running   = 1'b0;
    measure_ready_low = 1'b0;
    measure_kind      = 0;
    measure_start     = 0;
    measure_symbol    = '0;
    figure_mbist      = -1;
    for (int k = 0; k < 3; k++) begin
      symbol_cycles[k] = -1;
    end
  end

  always @(posedge clk) begin
    bit all_seen;
    if (measure_armed) begin
      all_seen = 1'b1;
      for (int s = 0; s < 8; s++) begin
        if (ing_tvalid[s] && ing_tready[s] && ing_tlast[s]) begin
          measure_tlast[s] = 1'b1;
          measure_symbol   = ing_tuser[s][3:0];
        end
        all_seen = all_seen && measure_tlast[s];
      end
      if (all_seen) begin
        measure_armed     = 1'b0;
        measure_running   = 1'b1;
        measure_ready_low = 1'b0;
        measure_start     = cycle;
      end
    end else if (measure_running) begin
      if (!egr_tready) begin
        measure_ready_low = 1'b1;
      end
      if (egr_tvalid && egr_tready && egr_tlast && egr_tuser[22:19] == measure_symbol) begin
        measure_running = 1'b0;
        if (measure_ready_low) begin
          $display("symbol %0d: egr_tready fell during the measurement, not counted", measure_symbol);
        end else begin
          $display("symbol %0d: %0d cycles from the last ingress beat to the last egress beat", measure_symbol, cycle - measure_start);
          if (cycle - measure_start > symbol_cycles[measure_kind]) begin
            symbol_cycles[measure_kind] = cycle - measure_start;
          end
        end
      end
    end
  end

  // STEP LIST
  logic [63:0] steps [STEP_DEPTH];
  bit          mbist_started;
  realtime     mbist_start_time;

  initial begin
    string test_name;
    string path;
    int    file;
    int    longest;
    bit    random_gaps;
    step        = 0;
    step_count  = 0;
    longest     = 0;
    random_gaps = 1'b0;
    for (int i = 0; i < STEP_DEPTH; i++) begin
      steps[i] = '1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    path = $sformatf("tests/cases/%s/ctl.hex", test_name);
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, steps);
    end
    while (step_count < STEP_DEPTH && steps[step_count][63:56] != 8'hff) begin
      step_count = step_count + 1;
    end

    // WATCHDOG
    // Egress at one beat per cycle plus the time that each step can take, with ample margin. The short
    // wait lets the stream models count their files first.
    #0.5ns;
    for (int s = 0; s < 8; s++) begin
      if (beats[s] > longest) begin
        longest = beats[s];
      end
    end
    watchdog_limit = 20000 + 2 * egress_lines + 2 * longest;
    for (int i = 0; i < step_count; i++) begin
      case (steps[i][63:56])
        8'h05: watchdog_limit += steps[i][31:0];
        8'h06: watchdog_limit += steps[i][31:0] + 200;
        8'h07: watchdog_limit += 2 * steps[i][31:0];
        8'h08: watchdog_limit += 200 + 2 * steps[i][31:0];
        8'h0b: begin
          if (steps[i][55:44] == 12'd1) begin
            watchdog_limit += steps[i][31:0];
          end
          if (steps[i][55:44] == 12'd2) begin
            random_gaps = 1'b1;
          end
        end
        8'h0d: watchdog_limit += (steps[i][55:52] == 4'd3) ? 40000 : 6000;
        8'h0f: watchdog_limit += 30000;
        8'h11: watchdog_limit += steps[i][43:32] + 200;
        8'h12: watchdog_limit += 1000;
        8'h13: watchdog_limit += 200;
        default: begin
        end
      endcase
    end
    if (random_gaps) begin
      watchdog_limit += 4 * egress_lines;
    end
    if ($value$plusargs("watchdog_cycles=%d", watchdog_limit)) begin
    end
    $display("test %s: %0d steps, %0d egress beats, watchdog at %0d cycles", test_name, step_count, egress_lines, watchdog_limit);
  end

  // STEPS
  task automatic csr_read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    u_csr.read(address, value);
    if (value != expected) begin
      $display("ERROR step %0d: read of 0x%03h gave %08h, expected %08h", step, address, value, expected);
      bench_errors = bench_errors + 1;
    end
  endtask

  task automatic csr_poll(input logic [11:0] address, input logic [31:0] mask);
    logic [31:0] value;
    int          first_cycle;
    first_cycle = cycle;
    forever begin
      u_csr.read(address, value);
      if ((value & mask) == mask) begin
        break;
      end
      if (cycle - first_cycle > 30000) begin
        $display("ERROR step %0d: 0x%03h never showed %08h (last %08h)", step, address, mask, value);
        bench_errors = bench_errors + 1;
        return;
      end
    end
    // Upper bound of the MBIST time: the done flag may have been set up to one read earlier.
    if (mbist_started && address == 12'h008 && mask[3]) begin
      figure_mbist  = int'((u_csr.read_response_time - mbist_start_time) / clk_period);
      mbist_started = 1'b0;
      $display("MBIST done within %0d cycles of the start command", figure_mbist);
    end
  endtask

  // Asserted between edges and checked at once, because the ready outputs must fall with the pin.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    u_egress.stop_checking();
    #1ps;
    check_core_outputs_idle();
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  // Reads of ID run back to back from the start of the reset until 24 cycles after it. A read
  // takes its data at the address handshake, two ctl_clk cycles before the response. The core
  // is in reset up to the second clk edge after rst_n rises, so a read whose data was taken at or
  // before that edge returns zero. The read gate follows the core reset through a synchronizer on
  // ctl_clk, so reads taken in the next three ctl_clk cycles are not checked. The reset starts on
  // a ctl_clk edge to fix the phase of the reads.
  task automatic core_reset_reading(input int cycles);
    realtime     zero_from;
    realtime     value_from;
    realtime     sample_time;
    logic [31:0] value;
    logic [31:0] expected;
    bit          resetting;
    zero_from  = 1.0e12;
    value_from = 1.0e12;
    @(posedge ctl_clk);
    resetting = 1'b1;
    fork
      begin
        #(DRIVE_DELAY);
        rst_n = 1'b0;
        u_egress.stop_checking();
        #1ps;
        check_core_outputs_idle();
        fork
          begin
            repeat (3) @(posedge ctl_clk);
            zero_from = $realtime;
          end
        join_none
        repeat (cycles) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        fork
          begin
            repeat (4) @(posedge ctl_clk);
            value_from = $realtime;
          end
        join_none
        repeat (24) @(posedge clk);
        resetting = 1'b0;
      end
      begin
        while (resetting) begin
          u_csr.read(12'h000, value);
          sample_time = u_csr.read_response_time - 4 * clk_period;
          expected    = (sample_time > zero_from - clk_period / 2 && sample_time < value_from - clk_period / 2)
                        ? 32'h0 : 32'h5a52_0100;
          if (value != expected) begin
            $display("ERROR step %0d: ID read %08h at %0t, expected %08h (zero from %0t, value from %0t)", step,
                     value, sample_time, expected, zero_from, value_from);
            bench_errors = bench_errors + 1;
          end
        end
      end
    join
  endtask

  // Core reset from just after the ctl_clk edge that completes the write's address handshake, so
  // that the first clk edge in reset is the one after that edge.
  task automatic write_into_core_reset(input logic [11:0] address, input logic [31:0] data, input int cycles);
    fork
      u_csr.write(address, data);
      begin
        do begin
          @(posedge ctl_clk);
        end while (!(csr_awvalid && csr_awready));
        #(DRIVE_DELAY);
        rst_n = 1'b0;
        u_egress.stop_checking();
        #1ps;
        check_core_outputs_idle();
        repeat (cycles) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
      end
    join
  endtask

  // egr_tready rises the given number of clk cycles after a ctl_clk edge, from which the register
  // is read back to back until it shows the committed state. Every read before that must show the
  // pending state, and at least one must, so that the reads do span the change.
  task automatic watch_commit(input logic [11:0] address, input int phase, input logic [31:0] pending_value,
                              input logic [31:0] committed_value);
    logic [31:0] value;
    int          reads;
    int          pending_reads;
    reads         = 0;
    pending_reads = 0;
    @(posedge ctl_clk);
    fork
      begin
        repeat (phase) @(posedge clk);
        #(DRIVE_DELAY);
        u_egress.set_ready_pattern(0, 0);
      end
      begin
        forever begin
          u_csr.read(address, value);
          reads = reads + 1;
          if (value == committed_value) begin
            break;
          end
          if (value == pending_value) begin
            pending_reads = pending_reads + 1;
          end else begin
            $display("ERROR step %0d: read %0d of 0x%03h gave %08h, expected %08h or then %08h (phase %0d)", step, reads,
                     address, value, pending_value, committed_value, phase);
            bench_errors = bench_errors + 1;
          end
          if (reads == 64) begin
            $display("ERROR step %0d: 0x%03h never showed %08h (last %08h)", step, address, committed_value, value);
            bench_errors = bench_errors + 1;
            break;
          end
        end
      end
    join
    if (pending_reads == 0) begin
      $display("ERROR step %0d: 0x%03h showed %08h from the first read, so no read saw the commit pending", step,
               address, committed_value);
      bench_errors = bench_errors + 1;
    end
  endtask

  // Core reset with rst_n falling RESET_LEAD before a ctl_clk edge, and a read whose address
  // handshake completes at the given ctl_clk edge counted from the fall. A read called on a
  // ctl_clk edge is offered after the next one and completes its handshake two edges later, so
  // the fall comes later than that call for the first three edges and earlier for the rest.
  task automatic read_into_core_reset(input logic [11:0] address, input logic [31:0] expected, input int edge_number);
    realtime     fall_time;
    realtime     handshake_time;
    logic [31:0] value;
    int          handshake_edge;
    @(posedge ctl_clk);
    fork
      begin
        repeat ((edge_number > 3) ? edge_number - 3 : 0) @(posedge ctl_clk);
        u_csr.read(address, value);
      end
      begin
        #(((edge_number < 4) ? 4 - edge_number : 1) * 2 * clk_period - RESET_LEAD);
        rst_n     = 1'b0;
        fall_time = $realtime;
        u_egress.stop_checking();
        #1ps;
        check_core_outputs_idle();
        repeat (8) @(posedge clk);
      end
    join
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    handshake_time = u_csr.read_response_time - 4 * clk_period;
    handshake_edge = int'((handshake_time - fall_time) / (2 * clk_period)) + 1;
    if (handshake_time < fall_time || handshake_edge != edge_number) begin
      $display("ERROR step %0d: bench timing, the read's handshake came at %0t, rst_n fell at %0t", step,
               handshake_time, fall_time);
      bench_errors = bench_errors + 1;
    end
    if (value != expected) begin
      $display("ERROR step %0d: read of 0x%03h with its handshake at ctl_clk edge %0d after rst_n fell gave %08h, expected %08h",
               step, address, edge_number, value, expected);
      bench_errors = bench_errors + 1;
    end
  endtask

  // Changed just after a clk edge, while clk is high and the gate latches on clk are closed. In
  // the stitched netlists scan_en shifts the chains, so a step that raises it outside test mode
  // is refused.
  task automatic set_test_pins(input logic [31:0] levels);
    @(posedge clk);
    #(DRIVE_DELAY);
    if (levels[1] && !levels[0]) begin
      $display("ERROR step %0d: scan_en raised with test_mode low", step);
      bench_errors = bench_errors + 1;
    end
    test_mode = levels[0];
    scan_en   = levels[1];
  endtask

  // A TAP step is followed by its expected tdo words (step 0e), and words without one are not compared.
  task automatic tap_step(input logic [11:0] operation, input logic [31:0] data);
    logic [3:0]   captured;
    logic [127:0] shift_out;
    logic [127:0] expected;
    logic [127:0] compared;
    int           length;
    int           scans;
    expected  = '0;
    compared  = '0;
    shift_out = '0;
    while (step + 1 < step_count && steps[step + 1][63:56] == 8'h0e) begin
      step = step + 1;
      expected[32 * steps[step][45:44] +: 32] = steps[step][31:0];
      compared[32 * steps[step][45:44] +: 32] = '1;
    end
    length = int'(operation[7:0]);
    case (operation[11:8])
      4'd0: u_tap.logic_reset();
      4'd1: begin
        u_tap.ir_scan(operation[3:0], captured);
        if (captured != 4'b0001) begin
          $display("ERROR step %0d: IR captured %04b, expected 0001", step, captured);
          bench_errors = bench_errors + 1;
        end
      end
      4'd4: u_tap.dr_scan_open(length, 128'(data), shift_out);
      4'd2, 4'd3: begin
        scans = 0;
        forever begin
          u_tap.dr_scan(length, 128'(data), shift_out);
          scans = scans + 1;
          if (operation[11:8] == 4'd2 || shift_out[0]) begin
            break;
          end
          if (scans == 64) begin
            $display("ERROR step %0d: bit 0 of the data register never set", step);
            bench_errors = bench_errors + 1;
            break;
          end
        end
      end
      default: begin
        $display("ERROR step %0d: unknown TAP operation %03h", step, operation);
        bench_errors = bench_errors + 1;
      end
    endcase
    if ((shift_out & compared) != (expected & compared)) begin
      $display("ERROR step %0d: DR scan of %0d bits", step, length);
      $display("  expected %032h (mask %032h)", expected, compared);
      $display("  received %032h", shift_out);
      bench_errors = bench_errors + 1;
    end
  endtask

  task automatic finish_run();
    wait (egress_line >= egress_lines);
    repeat (200) @(posedge clk);
    if (egress_line != egress_lines) begin
      $display("ERROR end: %0d egress beats checked, %0d expected", egress_line, egress_lines);
      bench_errors = bench_errors + 1;
    end
    if (measure_armed || measure_running) begin
      $display("symbol measurement not completed");
    end
    if (symbol_cycles[1] >= 0) begin
      $display("FIGURE su_symbol_cycles %0d", symbol_cycles[1]);
    end
    if (symbol_cycles[2] >= 0) begin
      $display("FIGURE mu2_symbol_cycles %0d", symbol_cycles[2]);
    end
    if (figure_mbist >= 0) begin
      $display("FIGURE mbist_cycles %0d", figure_mbist);
    end
    #1ps;
    if (error_count() != 0) begin
      fail($sformatf("error count %0d", error_count()));
    end else if (!concluding) begin
      concluding = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin : control
    logic [7:0]  opcode;
    logic [11:0] argument;
    logic [31:0] data;
    mbist_started    = 1'b0;
    mbist_start_time = 0.0;
    #1ns;
    wait (rst_n && ctl_rst_n);
    if (step_count == 0) begin
      fail("no steps: give +test=NAME with tests/cases/NAME/ctl.hex");
    end
    for (step = 0; step < step_count && !concluding; step++) begin
      opcode   = steps[step][63:56];
      argument = steps[step][55:44];
      data     = steps[step][31:0];
      case (opcode)
        8'h00: begin
          finish_run();
          break;
        end
        8'h01: begin
          u_csr.write(argument, data);
          if (argument == 12'h004 && data[1]) begin
            mbist_started    = 1'b1;
            mbist_start_time = u_csr.write_accept_time;
          end
        end
        8'h02: csr_read_check(argument, data);
        8'h03: wait (egress_line >= int'(data));
        8'h04: begin
          for (int s = 0; s < 8; s++) begin
            if (argument == 12'hfff || argument == 12'(s)) begin
              gates[s] = data;
            end
          end
        end
        8'h05: repeat (data) @(posedge clk);
        8'h06: begin
          if (argument[0]) begin
            core_reset_reading(data);
          end else begin
            core_reset(data);
          end
        end
        8'h07: u_csr.reset_pulse(data);
        8'h08: begin
          u_tap.reset_pulse(data);
          if (step + 1 >= step_count || steps[step + 1][63:56] != 8'h0d) begin
            u_tap.restart();
          end
        end
        8'h09: u_egress.restart(data);
        8'h0a: wait (sent[argument[2:0]] >= int'(data));
        8'h0b: u_egress.set_ready_pattern(int'(argument), data);
        8'h0c: begin
          for (int s = 0; s < 8; s++) begin
            measure_tlast[s] = 1'b0;
          end
          measure_kind    = (argument == 12'd2) ? 2 : 1;
          measure_running = 1'b0;
          measure_armed   = 1'b1;
        end
        8'h0d: tap_step(argument, data);
        8'h0f: csr_poll(argument, data);
        8'h10: set_test_pins(data);
        8'h11: write_into_core_reset(argument, data, int'(steps[step][43:32]));
        8'h12: watch_commit(argument, int'(steps[step][43:32]), {16'd0, data[15:0]}, {16'd0, data[31:16]});
        8'h13: read_into_core_reset(argument, data, int'(steps[step][43:32]));
        default: begin
          $display("ERROR step %0d: unknown opcode %02h", step, opcode);
          bench_errors = bench_errors + 1;
        end
      endcase
    end
    if (!concluding) begin
      finish_run();
    end
  end

endmodule
