// AXI4-Lite slave and control registers on the control clock.
module redm_csr (
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         write_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  csr_wdata,     // bits 30 to 21 belong to no register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         csr_wvalid,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         read_ready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         commit_pending,
  input  logic         commit_ack,
  input  logic         mbist_ack,
  output logic         mbist_request,
  output logic [15:0]  nid0,
  output logic [15:0]  nid1,
  output logic [8:0]   carrier,
  output logic [13:0]  dmrs_mask,
  output logic         window_write,
  output logic [3:0]   window_entry,
  output logic         window_word,
  output logic [20:0]  window_wdata,
  output logic         window_enable,
  output logic [3:0]   read_entry,
  output logic         read_word,
  input  logic [31:0]  read_data,
  input  logic         mismatch,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic         active_bank,
  input  logic         activate,
  input  logic [95:0]  mbist_result,
  input  logic [191:0] error_count
);

  localparam logic [31:0] ID_VALUE = 32'h5A52_0100;

  // HANDSHAKE
  // One transfer at a time. A write that has either channel offered goes before a read.
  logic transfer_busy;
  logic write_now;
  logic read_now;
  logic read_late;

  assign transfer_busy = write_ready || read_ready || read_late || csr_bvalid || csr_rvalid;
  assign write_now     = write_ready && rst_n;
  assign read_now      = read_ready && rst_n;
  assign csr_bresp     = 2'b00;
  assign csr_rresp     = 2'b00;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      read_late   <= 1'b0;
      csr_bvalid  <= 1'b0;
      csr_rvalid  <= 1'b0;
    end else begin
      write_ready <= !transfer_busy && csr_awvalid && csr_wvalid;
      read_ready  <= !transfer_busy && csr_arvalid && !csr_awvalid && !csr_wvalid;
      read_late   <= read_now;
      if (write_now) begin
        csr_bvalid <= 1'b1;
      end else if (csr_bready) begin
        csr_bvalid <= 1'b0;
      end
      if (read_late) begin
        csr_rvalid <= 1'b1;
      end else if (csr_rready) begin
        csr_rvalid <= 1'b0;
      end
    end
  end

  // REQUEST CAPTURE
  // Address and data are taken into registers in the cycle that raises ready. The master holds
  // them until ready, so the copies equal the ports in the transfer cycle, and the decode starts
  // from a register instead of the 900 ps input budget.
  logic [11:0] write_addr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data_q;          // bits 30 to 21 belong to no register
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] read_addr_q;

  always_ff @(posedge ctl_clk) begin
    if (!transfer_busy && csr_awvalid && csr_wvalid) begin
      write_addr_q <= csr_awaddr;
      write_data_q <= csr_wdata;
    end
    if (!transfer_busy && csr_arvalid && !csr_awvalid && !csr_wvalid) begin
      read_addr_q <= csr_araddr;
    end
  end

  // WRITE DECODE
  logic [9:0] write_address;
  logic       write_mapped;
  logic       write_ctrl;
  logic       write_nid0;
  logic       write_nid1;
  logic       write_carrier;
  logic       write_dmrs;
  logic       write_table;

  // Registers sit at their word addresses only. Other byte addresses are unmapped.
  assign write_address = write_addr_q[11:2];
  assign write_mapped  = write_now && write_addr_q[1:0] == 2'b00;
  assign write_ctrl    = write_mapped && write_address == 10'h001;
  assign write_nid0    = write_mapped && write_address == 10'h003 && !commit_pending;
  assign write_nid1    = write_mapped && write_address == 10'h004 && !commit_pending;
  assign write_carrier = write_mapped && write_address == 10'h005 && !commit_pending;
  assign write_dmrs    = write_mapped && write_address == 10'h006 && !commit_pending;
  assign write_table   = write_mapped && write_address[9:5] == 5'b00010 && !commit_pending;

  assign window_write  = write_table;
  assign window_entry  = write_address[4:1];
  assign window_word   = write_address[0];
  assign window_wdata  = write_data_q[20:0];
  assign window_enable = write_data_q[31];

  // COMMIT AND MBIST
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      mbist_request  <= 1'b0;
    end else begin
      commit_pending <= !commit_ack && (commit_pending || (write_ctrl && write_data_q[0]));
      mbist_request  <= !mbist_ack && (mbist_request || (write_ctrl && write_data_q[1]));
    end
  end

  // SETTINGS
  // Each register has its own clock gate, opened by a write or by the control reset.
  logic nid0_clk;
  logic nid1_clk;
  logic carrier_clk;
  logic dmrs_clk;

  redm_clock_gate u_nid0_gate (
    .clk         (ctl_clk),
    .enable      (write_nid0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (nid0_clk)
  );

  redm_clock_gate u_nid1_gate (
    .clk         (ctl_clk),
    .enable      (write_nid1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (nid1_clk)
  );

  redm_clock_gate u_carrier_gate (
    .clk         (ctl_clk),
    .enable      (write_carrier || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  redm_clock_gate u_dmrs_gate (
    .clk         (ctl_clk),
    .enable      (write_dmrs || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dmrs_clk)
  );

  always_ff @(posedge nid0_clk) begin
    nid0 <= rst_n ? write_data_q[15:0] : 16'd0;
  end

  always_ff @(posedge nid1_clk) begin
    nid1 <= rst_n ? write_data_q[15:0] : 16'd0;
  end

  always_ff @(posedge carrier_clk) begin
    carrier <= rst_n ? write_data_q[8:0] : 9'd0;
  end

  always_ff @(posedge dmrs_clk) begin
    dmrs_mask <= rst_n ? write_data_q[13:0] : 14'd0;
  end

  // STATUS BANK
  // The core's bank toggles one clk edge after the commit acknowledge, which can lie between two
  // ctl_clk edges, while PENDING clears at the first ctl_clk edge after the acknowledge. BANK is
  // sampled here from the bank that a pending activation leads to, so that it changes at the same
  // ctl_clk edge as PENDING.
  logic status_bank;

  always_ff @(posedge ctl_clk) begin
    status_bank <= active_bank ^ activate;
  end

  // CORE RESET
  // core_rst_n falls with rst_n at any time. The read mux takes it through a synchronizer, so
  // that read_value_q never captures the fall inside its setup and hold window.
  logic core_running;

  redm_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (ctl_clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  // READ
  // Core state reads as zero while the synchronized core reset is low.
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic [31:0] status;

  assign read_address = read_addr_q[11:2];
  assign read_entry   = read_address[4:1];
  assign read_word    = read_address[0];
  assign status       = {26'd0, status_bank, mbist_fail, mbist_done, mbist_busy, mismatch, commit_pending};

  always_comb begin
    read_value = '0;
    if (read_addr_q[1:0] == 2'b00) begin
      case (read_address)
        10'h000: read_value = core_running ? ID_VALUE : 32'd0;
        10'h002: read_value = core_running ? status : 32'd0;
        10'h003: read_value = {16'd0, nid0};
        10'h004: read_value = {16'd0, nid1};
        10'h005: read_value = {23'd0, carrier};
        10'h006: read_value = {18'd0, dmrs_mask};
        10'h010: read_value = core_running && mbist_done ? mbist_result[31:0] : 32'd0;
        10'h011: read_value = core_running && mbist_done ? mbist_result[63:32] : 32'd0;
        10'h012: read_value = core_running && mbist_done ? mbist_result[95:64] : 32'd0;
        default: begin
          if (read_address[9:3] == 7'b0000100) begin
            read_value = core_running ? {8'd0, error_count[24*read_address[2:0] +: 24]} : 32'd0;
          end
        end
      endcase
    end
  end

  // READ PIPELINE
  // The table word comes through the table's read mux from the core clock domain, so it is
  // registered on its own, and the response follows one cycle later.
  logic        read_table;
  logic        read_table_q;
  logic [31:0] read_data_q;
  logic [31:0] read_value_q;

  assign read_table = read_addr_q[1:0] == 2'b00 && read_address[9:5] == 5'b00010;

  always_ff @(posedge ctl_clk) begin
    if (read_now) begin
      read_table_q <= read_table;
      read_data_q  <= read_data;
      read_value_q <= read_value;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_late) begin
      csr_rdata <= read_table_q ? read_data_q : read_value_q;
    end
  end

endmodule
