// Partition for one receive stream: ingress, grid, walk, DMRS despread, crossbar, output queue and MBIST.
module redm_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] ing_tdata,
  input  logic         ing_tvalid,
  input  logic         ing_tlast,
  input  logic [8:0]   ing_tuser,
  output logic         ing_tready,
  input  logic         seq_list_valid,
  input  logic [39:0]  seq_list_data,
  input  logic         seq_start,
  input  logic [3:0]   seq_symbol,
  input  logic         seq_dmrs,
  input  logic         seq_drop,
  output logic         seq_head_valid,
  output logic [8:0]   seq_head_tag,
  output logic         seq_rx_valid,
  output logic [8:0]   seq_rx_tag,
  output logic         seq_done,
  output logic         seq_err_short,
  output logic         seq_err_long,
  input  logic         gold_valid,
  input  logic [7:0]   gold_bits,
  output logic         gold_credit,
  input  logic         out_pop,
  output logic [63:0]  out_data,
  output logic [3:0]   out_written,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,    // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode   // in test mode the reset comes straight from the chip's pin
  /* verilator lint_on UNUSEDSIGNAL */
);

  // RESET
  // The stage is cleared with the reset it carries, so that it holds no power-up value while
  // rst_n is low.
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  assign scan_out = '0;

  // INGRESS
  logic         bist_active;
  logic         walk_start;
  logic         dispatch_step;
  logic [9:0]   head_base;
  logic         grid_write;
  logic [9:0]   grid_addr;
  logic [127:0] grid_data;
  logic         grid_grant;

  redm_ingress u_ingress (
    .clk            (clk),
    .rst_n          (reset_n),
    .ing_tdata      (ing_tdata),
    .ing_tvalid     (ing_tvalid),
    .ing_tlast      (ing_tlast),
    .ing_tuser      (ing_tuser),
    .ing_tready     (ing_tready),
    .seq_drop       (seq_drop),
    .seq_head_valid (seq_head_valid),
    .seq_head_tag   (seq_head_tag),
    .seq_rx_valid   (seq_rx_valid),
    .seq_rx_tag     (seq_rx_tag),
    .seq_err_short  (seq_err_short),
    .seq_err_long   (seq_err_long),
    .walk_start     (walk_start),
    .walk_step      (dispatch_step),
    .head_base      (head_base),
    .bist_active    (bist_active),
    .grid_write     (grid_write),
    .grid_addr      (grid_addr),
    .grid_data      (grid_data),
    .grid_grant     (grid_grant)
  );

  // WALK
  logic            pop;
  logic            dispatch_read;
  logic [9:0]      dispatch_addr;
  logic            dispatch_dmrs;
  logic [7:0]      dispatch_gold;
  logic [3:0]      dispatch_count;
  logic [3:0][2:0] dispatch_select;
  logic [3:0]      dispatch_emit;
  logic [3:0]      dispatch_store;
  logic [3:0]      dispatch_pair;
  logic [3:0][1:0] dispatch_prev;

  redm_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .seq_list_valid  (seq_list_valid),
    .seq_list_data   (seq_list_data),
    .seq_start       (seq_start),
    .seq_symbol      (seq_symbol),
    .seq_dmrs        (seq_dmrs),
    .seq_done        (seq_done),
    .gold_valid      (gold_valid),
    .gold_bits       (gold_bits),
    .gold_credit     (gold_credit),
    .head_base       (head_base),
    .pop             (pop),
    .walk_start      (walk_start),
    .dispatch_read   (dispatch_read),
    .dispatch_step   (dispatch_step),
    .dispatch_addr   (dispatch_addr),
    .dispatch_dmrs   (dispatch_dmrs),
    .dispatch_gold   (dispatch_gold),
    .dispatch_count  (dispatch_count),
    .dispatch_select (dispatch_select),
    .dispatch_emit   (dispatch_emit),
    .dispatch_store  (dispatch_store),
    .dispatch_pair   (dispatch_pair),
    .dispatch_prev   (dispatch_prev)
  );

  // GRID
  logic         grid_ce;
  logic         grid_we;
  logic [7:0]   grid_bist_addr;
  logic [127:0] grid_wdata;
  logic [127:0] grid_capture [4];
  logic [127:0] selected;

  redm_grid u_grid (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .read        (dispatch_read),
    .read_addr   (dispatch_addr),
    .write       (grid_write),
    .write_addr  (grid_addr),
    .write_data  (grid_data),
    .write_grant (grid_grant),
    .selected    (selected),
    .bist_select (bist_busy),
    .bist_ce     (grid_ce),
    .bist_we     (grid_we),
    .bist_addr   (grid_bist_addr),
    .bist_wdata  (grid_wdata),
    .capture     (grid_capture)
  );

  // DMRS AND CROSSBAR
  logic [7:0][33:0] values;
  logic [7:0]       write_valid;
  logic [7:0][6:0]  write_addr;
  logic [7:0][63:0] write_data;

  redm_dmrs u_dmrs (
    .clk           (clk),
    .dispatch_dmrs (dispatch_dmrs),
    .dispatch_gold (dispatch_gold),
    .selected      (selected),
    .values        (values)
  );

  redm_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .dispatch_read   (dispatch_read),
    .dispatch_dmrs   (dispatch_dmrs),
    .dispatch_count  (dispatch_count),
    .dispatch_select (dispatch_select),
    .dispatch_emit   (dispatch_emit),
    .dispatch_store  (dispatch_store),
    .dispatch_pair   (dispatch_pair),
    .dispatch_prev   (dispatch_prev),
    .values          (values),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data)
  );

  // OUTPUT QUEUE
  logic        queue_ce;
  logic        queue_we;
  logic [6:0]  queue_bist_addr;
  logic [63:0] queue_wdata;
  logic [63:0] queue_capture [8];

  redm_out_queue u_out_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .out_pop     (out_pop),
    .out_data    (out_data),
    .out_written (out_written),
    .pop         (pop),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .bist_select (bist_busy),
    .bist_ce     (queue_ce),
    .bist_we     (queue_we),
    .bist_addr   (queue_bist_addr),
    .bist_wdata  (queue_wdata),
    .capture     (queue_capture)
  );

  // MBIST
  redm_bist u_bist (
    .clk           (clk),
    .rst_n         (reset_n),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .active        (bist_active),
    .grid_ce       (grid_ce),
    .grid_we       (grid_we),
    .grid_addr     (grid_bist_addr),
    .grid_wdata    (grid_wdata),
    .queue_ce      (queue_ce),
    .queue_we      (queue_we),
    .queue_addr    (queue_bist_addr),
    .queue_wdata   (queue_wdata),
    .grid_capture  (grid_capture),
    .queue_capture (queue_capture)
  );

endmodule
