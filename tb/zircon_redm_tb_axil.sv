// AXI4-Lite master on ctl_clk, with the control reset and the port checks.
module zircon_redm_tb_axil (
  input  logic        ctl_clk,
  output logic        ctl_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  output int          errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 0.1ns;

  int          writes_accepted;
  int          reads_accepted;
  int          write_responses;
  int          read_responses;
  int          write_order;
  bit          probe_write;
  realtime     drive_time;            // when the last transfer ended, just after an edge
  realtime     write_accept_time;     // time of the last write handshake
  realtime     read_response_time;    // time of the last read response

  initial begin
    ctl_rst_n          = 1'b1;
    awaddr             = '0;
    awvalid            = 1'b0;
    wdata              = '0;
    wstrb              = 4'h0;
    wvalid             = 1'b0;
    bready             = 1'b1;
    araddr             = '0;
    arvalid            = 1'b0;
    rready             = 1'b1;
    errors             = 0;
    writes_accepted    = 0;
    reads_accepted     = 0;
    write_responses    = 0;
    read_responses     = 0;
    write_order        = 0;
    probe_write        = 1'b0;
    drive_time         = -1.0;
    write_accept_time  = 0.0;
    read_response_time = 0.0;
  end

  // POWER-UP RESET
  initial begin
    #0.1ns;
    ctl_rst_n = 1'b0;
    repeat (8) @(posedge ctl_clk);
    #(DRIVE_DELAY);
    ctl_rst_n  = 1'b1;
    drive_time = $realtime;
  end

  // PORT CHECKS
  // Responses are judged only out of reset, because the response flops are cleared through the synchronizer.
  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      if (awready || wready || arready) begin
        $display("ERROR control: ready high in control reset (awready %0d wready %0d arready %0d)", awready, wready, arready);
        errors = errors + 1;
      end
    end else begin
      if ((awvalid && awready) != (wvalid && wready)) begin
        $display("ERROR control: write address and data accepted in different cycles");
        errors = errors + 1;
      end
      if (awvalid && awready) begin
        writes_accepted = writes_accepted + 1;
      end
      if (arvalid && arready) begin
        reads_accepted = reads_accepted + 1;
      end
      if (bvalid && bready) begin
        write_responses = write_responses + 1;
        if (write_responses > writes_accepted) begin
          $display("ERROR control: write response without a write");
          errors = errors + 1;
        end
        if (bresp != 2'b00) begin
          $display("ERROR control: bresp %0d, expected OKAY", bresp);
          errors = errors + 1;
        end
      end
      if (rvalid && rready) begin
        read_responses = read_responses + 1;
        if (read_responses > reads_accepted) begin
          $display("ERROR control: read response without a read");
          errors = errors + 1;
        end
        if (rresp != 2'b00) begin
          $display("ERROR control: rresp %0d, expected OKAY", rresp);
          errors = errors + 1;
        end
      end
    end
  end

  // ALIGNMENT
  // Inputs change a short time after the edge, because Verilator lets the design see a change made by a
  // suspended task at the edge itself. A transfer that follows another starts at once, so reads poll back to back.
  task automatic align();
    if ($realtime != drive_time) begin
      @(posedge ctl_clk);
      #(DRIVE_DELAY);
    end
  endtask

  // CONTROL RESET
  // A read of ID, or at the next reset a write to an unmapped address, is offered from one cycle before the
  // reset and held through it, so that a ready that the reset does not gate is seen. One at a time, because a
  // write offered with a read is served first. The offer is withdrawn a cycle before the release, which comes
  // just after an edge, so that a transfer that follows is offered in the first cycle out of reset.
  task automatic reset_pulse(input int cycles);
    bit probe;
    align();
    probe = (cycles >= 2);
    if (probe && probe_write) begin
      awaddr  = 12'hffc;
      wdata   = '0;
      wstrb   = 4'hf;
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end
    if (probe && !probe_write) begin
      araddr  = 12'h000;
      arvalid = 1'b1;
    end
    probe_write = !probe_write;
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    ctl_rst_n = 1'b0;
    #1ps;
    if (awready || wready || arready) begin
      $display("ERROR control: ready still high after ctl_rst_n fell (awready %0d wready %0d arready %0d)", awready, wready, arready);
      errors = errors + 1;
    end
    repeat (cycles - 1) @(posedge ctl_clk);
    #(DRIVE_DELAY);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
    ctl_rst_n       = 1'b1;
    writes_accepted = write_responses;
    reads_accepted  = read_responses;
    drive_time      = $realtime;
  endtask

  // WRITE
  // Address and data are offered together, data first or address first, in turn.
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bit      first_edge;
    bit      address_done;
    bit      data_done;
    bit      address_taken;
    bit      data_taken;
    bit      response;
    realtime edge_time;
    align();
    first_edge   = 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
    awaddr = address;
    wdata  = data;
    wstrb  = 4'hf;
    if (write_order != 2) begin
      wvalid = 1'b1;
    end
    if (write_order != 1) begin
      awvalid = 1'b1;
    end
    forever begin
      @(posedge ctl_clk);
      edge_time     = $realtime;
      response      = address_done && data_done && bvalid && bready;
      address_taken = awvalid && awready;
      data_taken    = wvalid && wready;
      #(DRIVE_DELAY);
      if (response) begin
        break;
      end
      if (address_taken) begin
        awvalid           = 1'b0;
        address_done      = 1'b1;
        write_accept_time = edge_time;
      end
      if (data_taken) begin
        wvalid    = 1'b0;
        data_done = 1'b1;
      end
      if (first_edge && write_order == 1 && !address_done) begin
        awvalid = 1'b1;
      end
      if (first_edge && write_order == 2 && !data_done) begin
        wvalid = 1'b1;
      end
      first_edge = 1'b0;
    end
    write_order = (write_order + 1) % 3;
    drive_time  = $realtime;
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit      address_done;
    bit      address_taken;
    bit      response;
    realtime edge_time;
    align();
    address_done = 1'b0;
    araddr  = address;
    arvalid = 1'b1;
    forever begin
      @(posedge ctl_clk);
      edge_time     = $realtime;
      response      = address_done && rvalid && rready;
      address_taken = arvalid && arready;
      data          = rdata;
      #(DRIVE_DELAY);
      if (response) begin
        read_response_time = edge_time;
        break;
      end
      if (address_taken) begin
        arvalid      = 1'b0;
        address_done = 1'b1;
      end
    end
    drive_time = $realtime;
  endtask

endmodule
