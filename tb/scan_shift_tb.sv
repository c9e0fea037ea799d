// Scan shift test of the gate-level top, which loads and unloads every chain as the chain map describes it.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int      CHAINS      = 32;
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

  // CHAIN MAP
  // The include is written from the chain map by tests/scan_map.py. Its load_map fills the chain
  // table, and cell_bit[i] is the cell at position i of the map, as the bit that scan_in carried
  // into it.
  int map_scan_in   [CHAINS];
  int map_scan_out  [CHAINS];
  int map_length    [CHAINS];
  int map_inverting [CHAINS];
  int map_first     [CHAINS];
  int map_chains;

  `include "scan_map.svh"

  int longest;

  task automatic check_map();
    bit [CHAINS-1:0] scan_in_used;
    bit [CHAINS-1:0] scan_out_used;
    scan_in_used  = '0;
    scan_out_used = '0;
    longest = 0;
    if (map_chains != CHAINS) begin
      $display("SCAN-SHIFT FAIL: the map holds %0d chains, expected %0d", map_chains, CHAINS);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (map_scan_in[k] < 0 || map_scan_in[k] >= CHAINS || scan_in_used[map_scan_in[k]] ||
          map_scan_out[k] < 0 || map_scan_out[k] >= CHAINS || scan_out_used[map_scan_out[k]]) begin
        $display("SCAN-SHIFT FAIL: chain %0d has scan_in[%0d] and scan_out[%0d], out of range or used twice", k,
                 map_scan_in[k], map_scan_out[k]);
        $finish;
      end
      scan_in_used[map_scan_in[k]]   = 1'b1;
      scan_out_used[map_scan_out[k]] = 1'b1;
      if (map_length[k] > longest) begin
        longest = map_length[k];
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

  // CELLS
  // The cell at position j holds the bit that scan_in carried j + 1 rising edges before the check.
  int cell_failures;

  task automatic check_cells(input int edges);
    cell_failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int j = 0; j < map_length[k]; j++) begin
        if (cell_bit[map_first[k] + j] !== pattern[k][edges - 1 - j]) begin
          if (wrong == 0) begin
            first_wrong = j;
          end
          wrong++;
        end
      end
      if (wrong > 0) begin
        $display("chain %2d: %0d of %0d cells hold the wrong bit, the first at position %0d  FAIL", k, wrong,
                 map_length[k], first_wrong);
        cell_failures++;
      end
    end
    $display("cells checked after %0d edges: %0d of %0d chains hold their pattern", edges, CHAINS - cell_failures,
             CHAINS);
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

    load_map();
    check_map();
    pattern_length = longest + MARGIN;
    search = longest + MARGIN;
    cycles = pattern_length + search + 1;
    if (longest <= 0 || cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL: longest chain in the map %0d cells is out of range", longest);
      $finish;
    end
    make_patterns(cycles);
    $display("shifting %0d cycles, pattern of %0d bits, longest chain in the map %0d", cycles, pattern_length,
             longest);

    // scan_in changes a quarter period after the rising edge, clear of both edges, and scan_out and
    // the cells are taken just before the next rising edge.
    for (int s = 0; s < cycles; s++) begin
      if (s > 0) begin
        @(posedge clk);
        #(HALF_PERIOD / 2);
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[map_scan_in[k]] = pattern[k][s];
      end
      if (s > 0) begin
        #(HALF_PERIOD * 3 / 2 - SAMPLE_LEAD);
      end else begin
        #(HALF_PERIOD - SAMPLE_LEAD);
      end
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][s] = scan_out[map_scan_out[k]];
      end
      if (s == longest) begin
        check_cells(s);
        if (cell_failures > 0) begin
          $display("SCAN-SHIFT FAIL: %0d of %0d chains do not hold their pattern in the cells of the map",
                   cell_failures, CHAINS);
          $finish;
        end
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
      pass = length > 0 && length == map_length[k] && parity == map_inverting[k];
      if (length > 0) begin
        $display("chain %2d: scan_in[%0d] to scan_out[%0d], length %5d parity %0d, map %5d parity %0d  %s", k,
                 map_scan_in[k], map_scan_out[k], length, parity, map_length[k], map_inverting[k],
                 pass ? "PASS" : "FAIL");
      end else begin
        $display("chain %2d: pattern not returned within %0d cycles, map %5d parity %0d  FAIL", k, search,
                 map_length[k], map_inverting[k]);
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
