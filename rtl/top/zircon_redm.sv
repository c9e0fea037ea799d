// Top level of Zircon-REDM: eight stream partitions around the table, walk control, egress merge and test logic.
module zircon_redm (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic [127:0] ing0_tdata,
  input  logic         ing0_tvalid,
  output logic         ing0_tready,
  input  logic         ing0_tlast,
  input  logic [8:0]   ing0_tuser,
  input  logic [127:0] ing1_tdata,
  input  logic         ing1_tvalid,
  output logic         ing1_tready,
  input  logic         ing1_tlast,
  input  logic [8:0]   ing1_tuser,
  input  logic [127:0] ing2_tdata,
  input  logic         ing2_tvalid,
  output logic         ing2_tready,
  input  logic         ing2_tlast,
  input  logic [8:0]   ing2_tuser,
  input  logic [127:0] ing3_tdata,
  input  logic         ing3_tvalid,
  output logic         ing3_tready,
  input  logic         ing3_tlast,
  input  logic [8:0]   ing3_tuser,
  input  logic [127:0] ing4_tdata,
  input  logic         ing4_tvalid,
  output logic         ing4_tready,
  input  logic         ing4_tlast,
  input  logic [8:0]   ing4_tuser,
  input  logic [127:0] ing5_tdata,
  input  logic         ing5_tvalid,
  output logic         ing5_tready,
  input  logic         ing5_tlast,
  input  logic [8:0]   ing5_tuser,
  input  logic [127:0] ing6_tdata,
  input  logic         ing6_tvalid,
  output logic         ing6_tready,
  input  logic         ing6_tlast,
  input  logic [8:0]   ing6_tuser,
  input  logic [127:0] ing7_tdata,
  input  logic         ing7_tvalid,
  output logic         ing7_tready,
  input  logic         ing7_tlast,
  input  logic [8:0]   ing7_tuser,
  output logic [511:0] egr_tdata,
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic         egr_tlast,
  output logic [23:0]  egr_tuser,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   csr_wstrb,     // a write always writes the whole register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // RESETS
  logic core_sync_n;
  logic ctl_sync_n;
  logic core_rst_n;

  redm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  redm_reset_sync u_ctl_reset_sync (
    .clk        (ctl_clk),
    .rst_pin_n  (ctl_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ctl_sync_n)
  );

  // Each ingress column and the egress register gate their ports with a synchronizer of their
  // own, placed beside the pins, because the port budgets leave no time to bring the gate from
  // the control cluster at the west end.
  logic [3:0] ingress_sync_n;
  logic       egress_sync_n;

  redm_reset_sync u_ingress_reset_sync0 (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ingress_sync_n[0])
  );

  redm_reset_sync u_ingress_reset_sync1 (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ingress_sync_n[1])
  );

  redm_reset_sync u_ingress_reset_sync2 (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ingress_sync_n[2])
  );

  redm_reset_sync u_ingress_reset_sync3 (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ingress_sync_n[3])
  );

  redm_reset_sync u_egress_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (egress_sync_n)
  );

  redm_top_reset u_core_settle (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n),
    .logic_rst_n (core_rst_n)
  );

  // PARTITION PINS
  logic [7:0]   stream_tready;
  logic [7:0]   stream_head_valid;
  logic [71:0]  stream_head_tag;
  logic [7:0]   stream_rx_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0]  stream_rx_tag;        // only the slot is needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   stream_done;
  logic [7:0]   stream_err_short;
  logic [7:0]   stream_err_long;
  logic [7:0]   stream_gold_credit;
  logic [511:0] stream_out_data;
  logic [31:0]  stream_out_written;
  logic [7:0]   stream_bist_busy;
  logic [7:0]   stream_bist_done;
  logic [95:0]  stream_bist_fail;

  logic [7:0]   channel_rst_stage;
  logic [7:0]   channel_rst_n;
  logic [7:0]   channel_list_valid;
  logic [319:0] channel_list_data;
  logic [7:0]   channel_start;
  logic [31:0]  channel_symbol;
  logic [7:0]   channel_dmrs;
  logic [7:0]   channel_drop;
  logic [7:0]   channel_gold_valid;
  logic [63:0]  channel_gold_bits;
  logic [31:0]  channel_scan_in;
  logic [7:0]   channel_pop;
  logic [7:0]   channel_bist_start;

  // CAPTURED PARTITION OUTPUTS
  logic [7:0]   captured_head_valid;
  logic [71:0]  captured_head_tag;
  logic [7:0]   captured_rx_valid;
  logic [39:0]  captured_rx_slot;
  logic [7:0]   captured_done;
  logic [7:0]   captured_err_short;
  logic [7:0]   captured_err_long;
  logic [7:0]   captured_gold_credit;
  logic [511:0] captured_out_data;
  logic [511:0] slice_head_data;
  logic         slice_arrive_next;
  logic [2:0]   slice_write_next;
  logic [2:0]   slice_read_next;
  logic         slice_empty_next;
  logic [31:0]  captured_out_written;
  logic [7:0]   captured_bist_busy;
  logic [7:0]   captured_bist_done;
  logic [95:0]  captured_bist_fail;

  // TOP FLOPS TOWARDS THE PARTITIONS
  logic         list_valid;
  logic [39:0]  list_data;
  logic         seq_start;
  logic [4:0]   seq_slot;
  logic [3:0]   seq_symbol;
  logic         seq_dmrs;
  logic [7:0]   seq_drop;
  logic         gold_valid0;
  logic         gold_valid1;
  logic [3:0]   gold_bits0;
  logic [3:0]   gold_bits1;
  logic         out_pop;
  logic         bist_start;

  // CHANNEL STAGES
  // Every partition gets one stage each way in the channel and one capture register in the top,
  // so that the eight walks see the same latencies.
  for (genvar p = 0; p < 8; p++) begin : g_channel
    logic [101:0] gather;

    redm_pipe #(
      .WIDTH (59)
    ) u_down (
      .clk (clk),
      .d   ({list_valid, list_data, seq_start, seq_symbol, seq_dmrs, seq_drop[p], gold_valid0,
             gold_bits1, gold_bits0, out_pop, bist_start}),
      .q   ({channel_list_valid[p], channel_list_data[40*p +: 40], channel_start[p],
             channel_symbol[4*p +: 4], channel_dmrs[p], channel_drop[p], channel_gold_valid[p],
             channel_gold_bits[8*p +: 8], channel_pop[p], channel_bist_start[p]})
    );

    // The reset stage is cleared by the core synchronizer, so the partition's reset is low from
    // the moment rst_n falls and not only after the first clock edge.
    redm_reset_stage u_reset (
      .clk        (clk),
      .rst_sync_n (core_sync_n),
      .rst_n      (channel_rst_stage[p])
    );

    // In test mode the reset pin drives the partitions directly.
    assign channel_rst_n[p] = test_mode ? rst_n : channel_rst_stage[p];

    // Each chain takes one flop in the channel before it enters its partition. The kit's scan
    // flops time SI in every mode, and the 0.8 mm from the west pins to the east partitions does
    // not fit in the part of the period that the port budget leaves.
    redm_pipe #(
      .WIDTH (4)
    ) u_scan_head (
      .clk (clk),
      .d   (scan_in[4*p +: 4]),
      .q   (channel_scan_in[4*p +: 4])
    );

    redm_pipe #(
      .WIDTH (102)
    ) u_up (
      .clk (clk),
      .d   ({stream_head_valid[p], stream_head_tag[9*p +: 9], stream_rx_valid[p],
             stream_rx_tag[9*p+4 +: 5], stream_done[p], stream_err_short[p], stream_err_long[p],
             stream_gold_credit[p], stream_out_data[64*p +: 64], stream_out_written[4*p +: 4],
             stream_bist_busy[p], stream_bist_done[p], stream_bist_fail[12*p +: 12]}),
      .q   (gather)
    );

    redm_pipe #(
      .WIDTH (102)
    ) u_capture (
      .clk (clk),
      .d   (gather),
      .q   ({captured_head_valid[p], captured_head_tag[9*p +: 9], captured_rx_valid[p],
             captured_rx_slot[5*p +: 5], captured_done[p], captured_err_short[p],
             captured_err_long[p], captured_gold_credit[p], captured_out_data[64*p +: 64],
             captured_out_written[4*p +: 4], captured_bist_busy[p], captured_bist_done[p],
             captured_bist_fail[12*p +: 12]})
    );

    // The partition's share of the egress stall buffer stays in its channel.
    redm_gather_slice u_slice (
      .clk         (clk),
      .scan_en     (scan_en),
      .arrive_data (captured_out_data[64*p +: 64]),
      .arrive_next (slice_arrive_next),
      .write_next  (slice_write_next),
      .read_next   (slice_read_next),
      .empty_next  (slice_empty_next),
      .head_data   (slice_head_data[64*p +: 64])
    );
  end

  // PARTITIONS
  redm_stream u_stream0 (
    .clk            (clk),
    .rst_n          (channel_rst_n[0]),
    .ing_tdata      (ing0_tdata),
    .ing_tvalid     (ing0_tvalid),
    .ing_tlast      (ing0_tlast),
    .ing_tuser      (ing0_tuser),
    .ing_tready     (stream_tready[0]),
    .seq_list_valid (channel_list_valid[0]),
    .seq_list_data  (channel_list_data[0 +: 40]),
    .seq_start      (channel_start[0]),
    .seq_symbol     (channel_symbol[0 +: 4]),
    .seq_dmrs       (channel_dmrs[0]),
    .seq_drop       (channel_drop[0]),
    .seq_head_valid (stream_head_valid[0]),
    .seq_head_tag   (stream_head_tag[0 +: 9]),
    .seq_rx_valid   (stream_rx_valid[0]),
    .seq_rx_tag     (stream_rx_tag[0 +: 9]),
    .seq_done       (stream_done[0]),
    .seq_err_short  (stream_err_short[0]),
    .seq_err_long   (stream_err_long[0]),
    .gold_valid     (channel_gold_valid[0]),
    .gold_bits      (channel_gold_bits[0 +: 8]),
    .gold_credit    (stream_gold_credit[0]),
    .out_pop        (channel_pop[0]),
    .out_data       (stream_out_data[0 +: 64]),
    .out_written    (stream_out_written[0 +: 4]),
    .bist_start     (channel_bist_start[0]),
    .bist_busy      (stream_bist_busy[0]),
    .bist_done      (stream_bist_done[0]),
    .bist_fail      (stream_bist_fail[0 +: 12]),
    .scan_in        (channel_scan_in[0 +: 4]),
    .scan_out       (scan_out[0 +: 4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  redm_stream u_stream1 (
    .clk            (clk),
    .rst_n          (channel_rst_n[1]),
    .ing_tdata      (ing1_tdata),
    .ing_tvalid     (ing1_tvalid),
    .ing_tlast      (ing1_tlast),
    .ing_tuser      (ing1_tuser),
    .ing_tready     (stream_tready[1]),
    .seq_list_valid (channel_list_valid[1]),
    .seq_list_data  (channel_list_data[40 +: 40]),
    .seq_start      (channel_start[1]),
    .seq_symbol     (channel_symbol[4 +: 4]),
    .seq_dmrs       (channel_dmrs[1]),
    .seq_drop       (channel_drop[1]),
    .seq_head_valid (stream_head_valid[1]),
    .seq_head_tag   (stream_head_tag[9 +: 9]),
    .seq_rx_valid   (stream_rx_valid[1]),
    .seq_rx_tag     (stream_rx_tag[9 +: 9]),
    .seq_done       (stream_done[1]),
    .seq_err_short  (stream_err_short[1]),
    .seq_err_long   (stream_err_long[1]),
    .gold_valid     (channel_gold_valid[1]),
    .gold_bits      (channel_gold_bits[8 +: 8]),
    .gold_credit    (stream_gold_credit[1]),
    .out_pop        (channel_pop[1]),
    .out_data       (stream_out_data[64 +: 64]),
    .out_written    (stream_out_written[4 +: 4]),
    .bist_start     (channel_bist_start[1]),
    .bist_busy      (stream_bist_busy[1]),
    .bist_done      (stream_bist_done[1]),
    .bist_fail      (stream_bist_fail[12 +: 12]),
    .scan_in        (channel_scan_in[4 +: 4]),
    .scan_out       (scan_out[4 +: 4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  redm_stream u_stream2 (
    .clk            (clk),
    .rst_n          (channel_rst_n[2]),
    .ing_tdata      (ing2_tdata),
    .ing_tvalid     (ing2_tvalid),
    .ing_tlast      (ing2_tlast),
    .ing_tuser      (ing2_tuser),
    .ing_tready     (stream_tready[2]),
    .seq_list_valid (channel_list_valid[2]),
    .seq_list_data  (channel_list_data[80 +: 40]),
    .seq_start      (channel_start[2]),
    .seq_symbol     (channel_symbol[8 +: 4]),
    .seq_dmrs       (channel_dmrs[2]),
    .seq_drop       (channel_drop[2]),
    .seq_head_valid (stream_head_valid[2]),
    .seq_head_tag   (stream_head_tag[18 +: 9]),
    .seq_rx_valid   (stream_rx_valid[2]),
    .seq_rx_tag     (stream_rx_tag[18 +: 9]),
    .seq_done       (stream_done[2]),
    .seq_err_short  (stream_err_short[2]),
    .seq_err_long   (stream_err_long[2]),
    .gold_valid     (channel_gold_valid[2]),
    .gold_bits      (channel_gold_bits[16 +: 8]),
    .gold_credit    (stream_gold_credit[2]),
    .out_pop        (channel_pop[2]),
    .out_data       (stream_out_data[128 +: 64]),
    .out_written    (stream_out_written[8 +: 4]),
    .bist_start     (channel_bist_start[2]),
    .bist_busy      (stream_bist_busy[2]),
    .bist_done      (stream_bist_done[2]),
    .bist_fail      (stream_bist_fail[24 +: 12]),
    .scan_in        (channel_scan_in[8 +: 4]),
    .scan_out       (scan_out[8 +: 4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  redm_stream u_stream3 (
    .clk            (clk),
    .rst_n          (channel_rst_n[3]),
    .ing_tdata      (ing3_tdata),
    .ing_tvalid     (ing3_tvalid),
    .ing_tlast      (ing3_tlast),
    .ing_tuser      (ing3_tuser),
    .ing_tready     (stream_tready[3]),
    .seq_list_valid (channel_list_valid[3]),
    .seq_list_data  (channel_list_data[120 +: 40]),
    .seq_start      (channel_start[3]),
    .seq_symbol     (channel_symbol[12 +: 4]),
    .seq_dmrs       (channel_dmrs[3]),
    .seq_drop       (channel_drop[3]),
    .seq_head_valid (stream_head_valid[3]),
    .seq_head_tag   (stream_head_tag[27 +: 9]),
    .seq_rx_valid   (stream_rx_valid[3]),
    .seq_rx_tag     (stream_rx_tag[27 +: 9]),
    .seq_done       (stream_done[3]),
    .seq_err_short  (stream_err_short[3]),
    .seq_err_long   (stream_err_long[3]),
    .gold_valid     (channel_gold_valid[3]),
    .gold_bits      (channel_gold_bits[24 +: 8]),
    .gold_credit    (stream_gold_credit[3]),
    .out_pop        (channel_pop[3]),
    .out_data       (stream_out_data[192 +: 64]),
    .out_written    (stream_out_written[12 +: 4]),
    .bist_start     (channel_bist_start[3]),
    .bist_busy      (stream_bist_busy[3]),
    .bist_done      (stream_bist_done[3]),
    .bist_fail      (stream_bist_fail[36 +: 12]),
    .scan_in        (channel_scan_in[12 +: 4]),
    .scan_out       (scan_out[12 +: 4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  redm_stream u_stream4 (
    .clk            (clk),
    .rst_n          (channel_rst_n[4]),
    .ing_tdata      (ing4_tdata),
    .ing_tvalid     (ing4_tvalid),
    .ing_tlast      (ing4_tlast),
    .ing_tuser      (ing4_tuser),
    .ing_tready     (stream_tready[4]),
    .seq_list_valid (channel_list_valid[4]),
    .seq_list_data  (channel_list_data[160 +: 40]),
    .seq_start      (channel_start[4]),
    .seq_symbol     (channel_symbol[16 +: 4]),
    .seq_dmrs       (channel_dmrs[4]),
    .seq_drop       (channel_drop[4]),
    .seq_head_valid (stream_head_valid[4]),
    .seq_head_tag   (stream_head_tag[36 +: 9]),
    .seq_rx_valid   (stream_rx_valid[4]),
    .seq_rx_tag     (stream_rx_tag[36 +: 9]),
    .seq_done       (stream_done[4]),
    .seq_err_short  (stream_err_short[4]),
    .seq_err_long   (stream_err_long[4]),
    .gold_valid     (channel_gold_valid[4]),
    .gold_bits      (channel_gold_bits[32 +: 8]),
    .gold_credit    (stream_gold_credit[4]),
    .out_pop        (channel_pop[4]),
    .out_data       (stream_out_data[256 +: 64]),
    .out_written    (stream_out_written[16 +: 4]),
    .bist_start     (channel_bist_start[4]),
    .bist_busy      (stream_bist_busy[4]),
    .bist_done      (stream_bist_done[4]),
    .bist_fail      (stream_bist_fail[48 +: 12]),
    .scan_in        (channel_scan_in[16 +: 4]),
    .scan_out       (scan_out[16 +: 4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  redm_stream u_stream5 (
    .clk            (clk),
    .rst_n          (channel_rst_n[5]),
    .ing_tdata      (ing5_tdata),
    .ing_tvalid     (ing5_tvalid),
    .ing_tlast      (ing5_tlast),
    .ing_tuser      (ing5_tuser),
    .ing_tready     (stream_tready[5]),
    .seq_list_valid (channel_list_valid[5]),
    .seq_list_data  (channel_list_data[200 +: 40]),
    .seq_start      (channel_start[5]),
    .seq_symbol     (channel_symbol[20 +: 4]),
    .seq_dmrs       (channel_dmrs[5]),
    .seq_drop       (channel_drop[5]),
    .seq_head_valid (stream_head_valid[5]),
    .seq_head_tag   (stream_head_tag[45 +: 9]),
    .seq_rx_valid   (stream_rx_valid[5]),
    .seq_rx_tag     (stream_rx_tag[45 +: 9]),
    .seq_done       (stream_done[5]),
    .seq_err_short  (stream_err_short[5]),
    .seq_err_long   (stream_err_long[5]),
    .gold_valid     (channel_gold_valid[5]),
    .gold_bits      (channel_gold_bits[40 +: 8]),
    .gold_credit    (stream_gold_credit[5]),
    .out_pop        (channel_pop[5]),
    .out_data       (stream_out_data[320 +: 64]),
    .out_written    (stream_out_written[20 +: 4]),
    .bist_start     (channel_bist_start[5]),
    .bist_busy      (stream_bist_busy[5]),
    .bist_done      (stream_bist_done[5]),
    .bist_fail      (stream_bist_fail[60 +: 12]),
    .scan_in        (channel_scan_in[20 +: 4]),
    .scan_out       (scan_out[20 +: 4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  redm_stream u_stream6 (
    .clk            (clk),
    .rst_n          (channel_rst_n[6]),
    .ing_tdata      (ing6_tdata),
    .ing_tvalid     (ing6_tvalid),
    .ing_tlast      (ing6_tlast),
    .ing_tuser      (ing6_tuser),
    .ing_tready     (stream_tready[6]),
    .seq_list_valid (channel_list_valid[6]),
    .seq_list_data  (channel_list_data[240 +: 40]),
    .seq_start      (channel_start[6]),
    .seq_symbol     (channel_symbol[24 +: 4]),
    .seq_dmrs       (channel_dmrs[6]),
    .seq_drop       (channel_drop[6]),
    .seq_head_valid (stream_head_valid[6]),
    .seq_head_tag   (stream_head_tag[54 +: 9]),
    .seq_rx_valid   (stream_rx_valid[6]),
    .seq_rx_tag     (stream_rx_tag[54 +: 9]),
    .seq_done       (stream_done[6]),
    .seq_err_short  (stream_err_short[6]),
    .seq_err_long   (stream_err_long[6]),
    .gold_valid     (channel_gold_valid[6]),
    .gold_bits      (channel_gold_bits[48 +: 8]),
    .gold_credit    (stream_gold_credit[6]),
    .out_pop        (channel_pop[6]),
    .out_data       (stream_out_data[384 +: 64]),
    .out_written    (stream_out_written[24 +: 4]),
    .bist_start     (channel_bist_start[6]),
    .bist_busy      (stream_bist_busy[6]),
    .bist_done      (stream_bist_done[6]),
    .bist_fail      (stream_bist_fail[72 +: 12]),
    .scan_in        (channel_scan_in[24 +: 4]),
    .scan_out       (scan_out[24 +: 4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  redm_stream u_stream7 (
    .clk            (clk),
    .rst_n          (channel_rst_n[7]),
    .ing_tdata      (ing7_tdata),
    .ing_tvalid     (ing7_tvalid),
    .ing_tlast      (ing7_tlast),
    .ing_tuser      (ing7_tuser),
    .ing_tready     (stream_tready[7]),
    .seq_list_valid (channel_list_valid[7]),
    .seq_list_data  (channel_list_data[280 +: 40]),
    .seq_start      (channel_start[7]),
    .seq_symbol     (channel_symbol[28 +: 4]),
    .seq_dmrs       (channel_dmrs[7]),
    .seq_drop       (channel_drop[7]),
    .seq_head_valid (stream_head_valid[7]),
    .seq_head_tag   (stream_head_tag[63 +: 9]),
    .seq_rx_valid   (stream_rx_valid[7]),
    .seq_rx_tag     (stream_rx_tag[63 +: 9]),
    .seq_done       (stream_done[7]),
    .seq_err_short  (stream_err_short[7]),
    .seq_err_long   (stream_err_long[7]),
    .gold_valid     (channel_gold_valid[7]),
    .gold_bits      (channel_gold_bits[56 +: 8]),
    .gold_credit    (stream_gold_credit[7]),
    .out_pop        (channel_pop[7]),
    .out_data       (stream_out_data[448 +: 64]),
    .out_written    (stream_out_written[28 +: 4]),
    .bist_start     (channel_bist_start[7]),
    .bist_busy      (stream_bist_busy[7]),
    .bist_done      (stream_bist_done[7]),
    .bist_fail      (stream_bist_fail[84 +: 12]),
    .scan_in        (channel_scan_in[28 +: 4]),
    .scan_out       (scan_out[28 +: 4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // The ready outputs fall with the reset pin, through the synchronizer's asynchronous clear.
  assign ing0_tready = stream_tready[0] && ingress_sync_n[0];
  assign ing1_tready = stream_tready[1] && ingress_sync_n[0];
  assign ing2_tready = stream_tready[2] && ingress_sync_n[1];
  assign ing3_tready = stream_tready[3] && ingress_sync_n[1];
  assign ing4_tready = stream_tready[4] && ingress_sync_n[2];
  assign ing5_tready = stream_tready[5] && ingress_sync_n[2];
  assign ing6_tready = stream_tready[6] && ingress_sync_n[3];
  assign ing7_tready = stream_tready[7] && ingress_sync_n[3];

  // CONTROL PORT
  logic         csr_write_ready;
  logic         csr_read_ready;
  logic         commit_pending;
  logic         commit_ack;
  logic         mbist_request;
  logic         mbist_ack;
  logic [15:0]  nid0;
  logic [15:0]  nid1;
  logic [8:0]   carrier;
  logic [13:0]  dmrs_mask;
  logic         window_write;
  logic [3:0]   window_entry;
  logic         window_word;
  logic [20:0]  window_wdata;
  logic         window_enable;
  logic [3:0]   read_entry;
  logic         read_word;
  logic [31:0]  read_data;
  logic         mismatch;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_fail;
  logic [95:0]  mbist_result;
  logic         active_bank;
  logic         activate;
  logic [191:0] error_count;

  redm_csr u_csr (
    .ctl_clk        (ctl_clk),
    .rst_n          (ctl_sync_n),
    .core_rst_n     (core_sync_n),
    .scan_en        (scan_en),
    .csr_awaddr     (csr_awaddr),
    .csr_awvalid    (csr_awvalid),
    .write_ready    (csr_write_ready),
    .csr_wdata      (csr_wdata),
    .csr_wvalid     (csr_wvalid),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_araddr     (csr_araddr),
    .csr_arvalid    (csr_arvalid),
    .read_ready     (csr_read_ready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .commit_pending (commit_pending),
    .commit_ack     (commit_ack),
    .mbist_ack      (mbist_ack),
    .mbist_request  (mbist_request),
    .nid0           (nid0),
    .nid1           (nid1),
    .carrier        (carrier),
    .dmrs_mask      (dmrs_mask),
    .window_write   (window_write),
    .window_entry   (window_entry),
    .window_word    (window_word),
    .window_wdata   (window_wdata),
    .window_enable  (window_enable),
    .read_entry     (read_entry),
    .read_word      (read_word),
    .read_data      (read_data),
    .mismatch       (mismatch),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .active_bank    (active_bank),
    .activate       (activate),
    .mbist_result   (mbist_result),
    .error_count    (error_count)
  );

  assign csr_awready = csr_write_ready && ctl_sync_n;
  assign csr_wready  = csr_write_ready && ctl_sync_n;
  assign csr_arready = csr_read_ready && ctl_sync_n;

  // ALLOCATION TABLE
  logic [15:0]  active_nid0;
  logic [15:0]  active_nid1;
  logic [8:0]   active_carrier;
  logic [13:0]  active_dmrs_mask;
  logic [143:0] active_start;
  logic [15:0]  active_enable;
  logic         list_select_valid;
  logic [15:0]  list_select;

  redm_table u_table (
    .ctl_clk           (ctl_clk),
    .clk               (clk),
    .ctl_rst_n         (ctl_sync_n),
    .core_rst_n        (core_sync_n),
    .scan_en           (scan_en),
    .window_write      (window_write),
    .window_entry      (window_entry),
    .window_word       (window_word),
    .window_wdata      (window_wdata),
    .window_enable     (window_enable),
    .read_entry        (read_entry),
    .read_word         (read_word),
    .read_data         (read_data),
    .activate          (activate),
    .nid0              (nid0),
    .nid1              (nid1),
    .carrier           (carrier),
    .dmrs_mask         (dmrs_mask),
    .active_bank       (active_bank),
    .active_nid0       (active_nid0),
    .active_nid1       (active_nid1),
    .active_carrier    (active_carrier),
    .active_dmrs_mask  (active_dmrs_mask),
    .active_start      (active_start),
    .active_enable     (active_enable),
    .list_select_valid (list_select_valid),
    .list_select       (list_select),
    .list_valid        (list_valid),
    .list_data         (list_data)
  );

  // SORTER
  logic         sort_start;
  logic         sort_done;
  logic         select_valid;
  logic [3:0]   select_position;

  redm_sorter u_sorter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .sort_start        (sort_start),
    .entry_start       (active_start),
    .entry_enable      (active_enable),
    .sort_done         (sort_done),
    .select_valid      (select_valid),
    .select_position   (select_position),
    .list_select_valid (list_select_valid),
    .list_select       (list_select)
  );

  // WALK CONTROL
  logic         egress_idle;
  logic         tag_idle;
  logic         merge_idle;
  logic         symbol_full;

  assign egress_idle = tag_idle && merge_idle;

  redm_walk u_walk (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (captured_head_valid),
    .head_tag        (captured_head_tag),
    .rx_valid        (captured_rx_valid),
    .rx_slot         (captured_rx_slot),
    .walk_done       (captured_done),
    .commit_pending  (commit_pending),
    .commit_ack      (commit_ack),
    .activate        (activate),
    .dmrs_mask       (active_dmrs_mask),
    .sort_start      (sort_start),
    .sort_done       (sort_done),
    .select_valid    (select_valid),
    .select_position (select_position),
    .egress_idle     (egress_idle),
    .symbol_full     (symbol_full),
    .mbist_busy      (mbist_busy),
    .seq_start       (seq_start),
    .seq_slot        (seq_slot),
    .seq_symbol      (seq_symbol),
    .seq_dmrs        (seq_dmrs),
    .seq_drop        (seq_drop)
  );

  // GOLD GENERATORS
  redm_gold u_gold0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scid       (1'b0),
    .start      (seq_start && seq_dmrs),
    .slot       (seq_slot),
    .symbol     (seq_symbol),
    .nid        (active_nid0),
    .carrier    (active_carrier),
    .credit     (captured_gold_credit[0]),
    .gold_valid (gold_valid0),
    .gold_bits  (gold_bits0)
  );

  redm_gold u_gold1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scid       (1'b1),
    .start      (seq_start && seq_dmrs),
    .slot       (seq_slot),
    .symbol     (seq_symbol),
    .nid        (active_nid1),
    .carrier    (active_carrier),
    .credit     (captured_gold_credit[0]),
    .gold_valid (gold_valid1),
    .gold_bits  (gold_bits1)
  );

  // Both generators skip and send in step, so the first one's valid serves both.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (gold_valid1 == gold_valid0);
    end
  end

  // TAG GENERATOR
  logic         tag_pop;
  logic         tag_valid;
  logic [23:0]  tag_user;
  logic         tag_last;

  redm_tag_gen u_tag_gen (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .list_valid    (list_valid),
    .list_index    (list_data[3:0]),
    .list_start    (list_data[12:4]),
    .list_count    (list_data[21:13]),
    .list_port     (list_data[23:22]),
    .list_mask     (list_data[38:25]),
    .list_enable   (list_data[39]),
    .symbol_push   (seq_start),
    .symbol_number (seq_symbol),
    .symbol_dmrs   (seq_dmrs),
    .symbol_full   (symbol_full),
    .tag_pop       (tag_pop),
    .tag_valid     (tag_valid),
    .tag_user      (tag_user),
    .tag_last      (tag_last),
    .idle          (tag_idle)
  );

  // EGRESS MERGE
  // Value 0 of every stream goes in the low half of the beat and value 1 in the high half.
  logic [511:0] gather_beat;
  logic         merge_tvalid;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      gather_beat[32*s +: 32]     = slice_head_data[64*s +: 32];
      gather_beat[256+32*s +: 32] = slice_head_data[64*s+32 +: 32];
    end
  end

  redm_egress u_egress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .words_written     (captured_out_written[3:0]),
    .out_pop           (out_pop),
    .gather_head       (gather_beat),
    .slice_arrive_next (slice_arrive_next),
    .slice_write_next  (slice_write_next),
    .slice_read_next   (slice_read_next),
    .slice_empty_next  (slice_empty_next),
    .tag_valid         (tag_valid),
    .tag_user          (tag_user),
    .tag_last          (tag_last),
    .tag_pop           (tag_pop),
    .egr_tdata         (egr_tdata),
    .egr_tvalid        (merge_tvalid),
    .egr_tready        (egr_tready),
    .egr_tlast         (egr_tlast),
    .egr_tuser         (egr_tuser),
    .idle              (merge_idle)
  );

  assign egr_tvalid = merge_tvalid && egress_sync_n;

  // ERROR COUNTERS
  redm_top_errors u_errors (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .short_symbol   (captured_err_short),
    .long_symbol    (captured_err_long),
    .dropped_symbol (seq_drop),
    .words_written  (captured_out_written),
    .walk_done      (captured_done),
    .gold_credit    (captured_gold_credit),
    .error_count    (error_count),
    .mismatch       (mismatch)
  );

  // MBIST
  logic tap_mbist_start;

  redm_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tap_start      (tap_mbist_start),
    .csr_start      (mbist_request),
    .csr_ack        (mbist_ack),
    .bist_start     (bist_start),
    .partition_busy (captured_bist_busy),
    .partition_done (captured_bist_done),
    .partition_fail (captured_bist_fail),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .result         (mbist_result)
  );

  // TAP
  redm_tap u_tap (
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .mbist_start  (tap_mbist_start),
    .mbist_done   (mbist_done),
    .mbist_busy   (mbist_busy),
    .mbist_result (mbist_result)
  );

endmodule
