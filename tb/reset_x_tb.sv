// Four-state check that no control output is unknown after each reset, with the clock stopped during it.
`timescale 1ps/1ps
module reset_x_tb;

  localparam int CORE_HALF = 452;
  localparam int CTL_HALF = 904;
  localparam int TCK_HALF = 20000;

  logic          clk;
  logic          ctl_clk;
  logic          rst_n;
  logic          ctl_rst_n;
  logic          tck;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          trst_n;

  logic [127:0]  ing_tdata [8];
  logic [7:0]    ing_tvalid;
  logic [7:0]    ing_tready;
  logic [7:0]    ing_tlast;
  logic [8:0]    ing_tuser [8];

  logic [511:0]  egr_tdata;
  logic          egr_tvalid;
  logic          egr_tready;
  logic          egr_tlast;
  logic [23:0]   egr_tuser;

  logic [11:0]   csr_awaddr;
  logic          csr_awvalid;
  logic          csr_awready;
  logic [31:0]   csr_wdata;
  logic [3:0]    csr_wstrb;
  logic          csr_wvalid;
  logic          csr_wready;
  logic [1:0]    csr_bresp;
  logic          csr_bvalid;
  logic          csr_bready;
  logic [11:0]   csr_araddr;
  logic          csr_arvalid;
  logic          csr_arready;
  logic [31:0]   csr_rdata;
  logic [1:0]    csr_rresp;
  logic          csr_rvalid;
  logic          csr_rready;

  logic [31:0]   scan_in;
  logic [31:0]   scan_out;
  logic          scan_en;
  logic          test_mode;

  logic          clk_run;
  logic          ctl_clk_run;
  logic          tck_run;
  int            failures;

  // DUT
  zircon_redm dut (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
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
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // CLOCKS
  // Each clock runs only while its enable is set, so that it can be stopped during its reset.
  initial begin
    clk = 1'b0;
    forever begin
      #CORE_HALF;
      if (clk_run) begin
        clk = ~clk;
      end
    end
  end

  // ctl_clk rises with every second clk edge while it runs.
  initial begin
    ctl_clk = 1'b0;
    forever begin
      @(posedge clk);
      if (ctl_clk_run) begin
        ctl_clk = ~ctl_clk;
      end
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #TCK_HALF;
      if (tck_run) begin
        tck = ~tck;
      end
    end
  end

  // CHECKS
  task automatic expect_low(input logic value, input string name, input string phase);
    if (value !== 1'b0) begin
      $display("RESET-X FAIL %s: %s is %b, expected 0", phase, name, value);
      failures = failures + 1;
    end
  endtask

  task automatic expect_known(input logic value, input string name, input string phase);
    if ($isunknown(value)) begin
      $display("RESET-X FAIL %s: %s is unknown", phase, name);
      failures = failures + 1;
    end
  endtask

  task automatic check_core_ready_low(input string phase);
    for (int stream = 0; stream < 8; stream++) begin
      expect_low(ing_tready[stream], $sformatf("ing%0d_tready", stream), phase);
    end
    expect_low(egr_tvalid, "egr_tvalid", phase);
  endtask

  task automatic check_control_ready_low(input string phase);
    expect_low(csr_awready, "csr_awready", phase);
    expect_low(csr_wready, "csr_wready", phase);
    expect_low(csr_arready, "csr_arready", phase);
  endtask

  task automatic check_all_known(input string phase);
    for (int stream = 0; stream < 8; stream++) begin
      expect_known(ing_tready[stream], $sformatf("ing%0d_tready", stream), phase);
    end
    expect_known(egr_tvalid, "egr_tvalid", phase);
    expect_known(csr_awready, "csr_awready", phase);
    expect_known(csr_wready, "csr_wready", phase);
    expect_known(csr_arready, "csr_arready", phase);
    expect_known(csr_bvalid, "csr_bvalid", phase);
    expect_known(csr_rvalid, "csr_rvalid", phase);
    expect_known(tdo, "tdo", phase);
  endtask

  // PARTITION RESETS
  // The registered reset inside each partition must fall with rst_n while clk is stopped, through
  // the asynchronous clears of the core synchronizer, the channel stage and the partition's flop.
  // In the netlists the flop keeps the name that synthesis gave it and only its QN is brought out.
  logic [7:0] partition_reset_n;

`ifdef RESET_X_NETLIST
  assign partition_reset_n = ~{dut.u_stream7.\reset_n$_DFF_PN0_ .QN, dut.u_stream6.\reset_n$_DFF_PN0_ .QN,
                               dut.u_stream5.\reset_n$_DFF_PN0_ .QN, dut.u_stream4.\reset_n$_DFF_PN0_ .QN,
                               dut.u_stream3.\reset_n$_DFF_PN0_ .QN, dut.u_stream2.\reset_n$_DFF_PN0_ .QN,
                               dut.u_stream1.\reset_n$_DFF_PN0_ .QN, dut.u_stream0.\reset_n$_DFF_PN0_ .QN};
`else
  assign partition_reset_n = {dut.u_stream7.reset_n, dut.u_stream6.reset_n, dut.u_stream5.reset_n,
                              dut.u_stream4.reset_n, dut.u_stream3.reset_n, dut.u_stream2.reset_n,
                              dut.u_stream1.reset_n, dut.u_stream0.reset_n};
`endif

  task automatic check_partition_reset_low(input string phase);
    for (int stream = 0; stream < 8; stream++) begin
      expect_low(partition_reset_n[stream], $sformatf("u_stream%0d reset", stream), phase);
    end
  endtask

  // TAP ACCESS
  // tdo changes on the falling edge, so the value seen at a rising edge is the bit shifted out there.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    logic unused_bit;
    logic shifted_bit;
    // From Test-Logic-Reset: Run-Test/Idle, Select-DR, Capture-DR, Shift-DR.
    tap_step(1'b0, 1'b0, unused_bit);
    tap_step(1'b1, 1'b0, unused_bit);
    tap_step(1'b0, 1'b0, unused_bit);
    tap_step(1'b0, 1'b0, unused_bit);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, shifted_bit);
      idcode[bit_index] = shifted_bit;
    end
    tap_step(1'b1, 1'b0, unused_bit);
    tap_step(1'b0, 1'b0, unused_bit);
  endtask

  // SEQUENCE
  logic [31:0] idcode;

  initial begin
    failures = 0;
    clk_run = 1'b0;
    ctl_clk_run = 1'b0;
    tck_run = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    for (int stream = 0; stream < 8; stream++) begin
      ing_tdata[stream] = '0;
      ing_tuser[stream] = '0;
    end
    ing_tvalid = '0;
    ing_tlast = '0;
    egr_tready = 1'b1;
    csr_awaddr = '0;
    csr_awvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b1;
    csr_araddr = '0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // Power-up: every reset low, every clock stopped.
    #20000;
    check_core_ready_low("power-up, clocks stopped");
    check_control_ready_low("power-up, clocks stopped");
    check_partition_reset_low("power-up, clocks stopped");
    expect_known(tdo, "tdo", "power-up, tck stopped");

    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    trst_n = 1'b1;
    #5000;
    check_core_ready_low("resets released, clocks stopped");
    check_control_ready_low("resets released, clocks stopped");
    clk_run = 1'b1;
    ctl_clk_run = 1'b1;
    tck_run = 1'b1;
    repeat (64) @(posedge clk);
    #1;
    check_all_known("after power-up reset");

    // Core reset alone, clk stopped during it.
    clk_run = 1'b0;
    #3000;
    rst_n = 1'b0;
    #3000;
    check_core_ready_low("core reset, clk stopped");
    check_partition_reset_low("core reset, clk stopped");
    rst_n = 1'b1;
    #3000;
    clk_run = 1'b1;
    repeat (64) @(posedge clk);
    #1;
    check_all_known("after core reset");

    // Control reset alone, ctl_clk stopped during it.
    ctl_clk_run = 1'b0;
    #3000;
    ctl_rst_n = 1'b0;
    #3000;
    check_control_ready_low("control reset, ctl_clk stopped");
    ctl_rst_n = 1'b1;
    #3000;
    ctl_clk_run = 1'b1;
    repeat (64) @(posedge clk);
    #1;
    check_all_known("after control reset");

    // TAP reset alone, tck stopped during it.
    tck_run = 1'b0;
    #50000;
    tms = 1'b0;
    trst_n = 1'b0;
    #50000;
    expect_known(tdo, "tdo", "TAP reset, tck stopped");
    trst_n = 1'b1;
    #50000;
    tck_run = 1'b1;
    read_idcode(idcode);
    if (idcode !== 32'h1A7E5001) begin
      $display("RESET-X FAIL TAP reset: IDCODE read %h, expected 1a7e5001", idcode);
      failures = failures + 1;
    end
    check_all_known("after TAP reset");

    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL %0d checks", failures);
    end
    $finish;
  end

endmodule
