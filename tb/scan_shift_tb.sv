// Scan shift test of a gate-level netlist, in which every chain returns its pattern after its own length.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 32;
`endif
  localparam int      MAX_CYCLES  = 16384;
  localparam int      MARGIN      = 64;
  localparam realtime HALF_PERIOD = 5ns;   // 100 MHz shift clock
  localparam realtime SAMPLE_LEAD = 1ns;

  // SHIFT CLOCK AND TEST PINS
  logic              clk;
  logic              ctl_clk;
  logic              tck;
  logic              rst_n;
  logic              ctl_rst_n;
  logic              trst_n;
  logic              tms;
  logic              tdi;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  // The clock controller passes the scan clock undivided to every clock port in shift.
  assign ctl_clk = clk;
  assign tck     = clk;

  // DUT
`ifdef SCAN_PARTITION
  redm_stream dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ing_tdata      (128'd0),
    .ing_tvalid     (1'b0),
    .ing_tlast      (1'b0),
    .ing_tuser      (9'd0),
    .ing_tready     (),
    .seq_list_valid (1'b0),
    .seq_list_data  (40'd0),
    .seq_start      (1'b0),
    .seq_symbol     (4'd0),
    .seq_dmrs       (1'b0),
    .seq_drop       (1'b0),
    .seq_head_valid (),
    .seq_head_tag   (),
    .seq_rx_valid   (),
    .seq_rx_tag     (),
    .seq_done       (),
    .seq_err_short  (),
    .seq_err_long   (),
    .gold_valid     (1'b0),
    .gold_bits      (8'd0),
    .gold_credit    (),
    .out_pop        (1'b0),
    .out_data       (),
    .out_written    (),
    .bist_start     (1'b0),
    .bist_busy      (),
    .bist_done      (),
    .bist_fail      (),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );
`else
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
  logic         egr_tready = 0;
  logic [11:0]  csr_awaddr = '0, csr_araddr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_awvalid = 0, csr_wvalid = 0, csr_bready = 0, csr_arvalid = 0, csr_rready = 0;
  wire          csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid;
  wire  [1:0]   csr_bresp, csr_rresp;
  wire  [31:0]  csr_rdata;
  wire          tdo;

  zircon_redm dut (.*);
`endif

  // EXPECTED CHAINS
  // One line per chain from the chain report: index, length in flops, inversion parity.
  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    length;
    int    parity;
    for (int k = 0; k < CHAINS; k++) begin
      expected_length[k] = -1;
      expected_parity[k] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, parity) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        expected_parity[chain] = parity;
      end
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (expected_length[k] > longest) begin
        longest = expected_length[k];
      end
    end
  endtask

  // PATTERNS
  // A 31-bit LFSR per chain with its own seed, so that two chains swapped or shorted differ.
  bit   pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  task automatic make_patterns(input int cycles);
    bit [30:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 31'h5A5A_1234 ^ (31'(k) * 31'h0137_9AB5) ^ 31'h1;
      for (int s = 0; s < cycles; s++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[k][s] = state[0];
      end
    end
  endtask

  // MATCHING
  // The measured length is the smallest delay at which every pattern bit comes back, all with one parity.
  task automatic measure(input int k, input int pattern_length, input int search, output int length,
                         output int parity);
    length = -1;
    parity = -1;
    for (int delay = 1; delay <= search; delay++) begin
      logic first;
      bit   match;
      first = observed[k][delay] ^ pattern[k][0];
      if ($isunknown(first)) begin
        continue;
      end
      match = 1'b1;
      for (int i = 1; i < pattern_length; i++) begin
        if (observed[k][delay + i] !== (pattern[k][i] ^ first)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        length = delay;
        parity = int'(first);
        return;
      end
    end
  endtask

  // SEQUENCE
  int pattern_length;
  int search;
  int cycles;
  int failures;

  initial begin
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n    = 1'b1;
    tms       = 1'b1;   // keeps the TAP in Test-Logic-Reset
    tdi       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    read_chains();
    pattern_length = longest + MARGIN;
    search = longest + MARGIN;
    cycles = pattern_length + search + 1;
    if (longest <= 0 || cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL: longest expected chain %0d flops is out of range", longest);
      $finish;
    end
    make_patterns(cycles);
    $display("shifting %0d cycles, pattern of %0d bits, longest expected chain %0d", cycles, pattern_length, longest);

    // scan_in changes a quarter period after the rising edge, clear of both edges, and scan_out is
    // taken just before the next rising edge.
    for (int s = 0; s < cycles; s++) begin
      if (s > 0) begin
        @(posedge clk);
        #(HALF_PERIOD / 2);
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][s];
      end
      if (s > 0) begin
        #(HALF_PERIOD * 3 / 2 - SAMPLE_LEAD);
      end else begin
        #(HALF_PERIOD - SAMPLE_LEAD);
      end
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][s] = scan_out[k];
      end
      if (s % 1000 == 999) begin
        $display("%0d of %0d cycles shifted", s + 1, cycles);
        $fflush();
      end
    end

    // VERDICT
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int parity;
      bit pass;
      measure(k, pattern_length, search, length, parity);
      pass = length > 0 && length == expected_length[k] && parity == expected_parity[k];
      if (length > 0) begin
        $display("chain %2d: length %5d parity %0d, expected %5d parity %0d  %s", k, length, parity,
                 expected_length[k], expected_parity[k], pass ? "PASS" : "FAIL");
      end else begin
        $display("chain %2d: pattern not returned within %0d cycles, expected %5d parity %0d  FAIL", k, search,
                 expected_length[k], expected_parity[k]);
      end
      if (!pass) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS: %0d of %0d chains", CHAINS, CHAINS);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
