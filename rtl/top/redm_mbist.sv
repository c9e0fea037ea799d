// MBIST sequencer: starts the eight BIST engines and collects their results and done flags.
module redm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_start,
  input  logic        csr_start,
  output logic        csr_ack,
  output logic        bist_start,
  input  logic [7:0]  partition_busy,
  input  logic [7:0]  partition_done,
  input  logic [95:0] partition_fail,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [95:0] result
);

  // The flags of the last run stay until the start has reached every partition and come back,
  // so they are ignored for sixteen cycles after a start.
  localparam logic [3:0] HOLD_OFF = 4'd15;

  // START REQUESTS
  // The TAP start crosses from TCK here. The control request is held in the control domain
  // until csr_ack answers it, so a request made while this logic is still in reset waits.
  logic tap_sync;
  logic tap_seen;
  logic start_now;

  redm_sync #(
    .WIDTH (1)
  ) u_tap_sync (
    .clk      (clk),
    .async_in (tap_start),
    .sync_out (tap_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_seen <= 1'b0;
      csr_ack  <= 1'b0;
    end else begin
      tap_seen <= tap_sync;
      csr_ack  <= csr_start;
    end
  end

  assign start_now = (tap_sync && !tap_seen) || (csr_start && !csr_ack);

  // PARTITION FLAGS
  // The flags come from the capture register beside the egress merge, at the far end of the die,
  // so they are registered here before they are combined.
  logic [7:0]  busy_seen;
  logic [7:0]  done_seen;
  logic [95:0] fail_seen;
  logic        finished;

  always_ff @(posedge clk) begin
    busy_seen <= partition_busy;
    done_seen <= partition_done;
    fail_seen <= partition_fail;
  end

  assign finished = done_seen == 8'hff && busy_seen == 8'h00;

  // RUN
  logic [3:0]  hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      hold_count <= '0;
    end else begin
      bist_start <= start_now;
      if (start_now) begin
        busy       <= 1'b1;
        done       <= 1'b0;
        hold_count <= HOLD_OFF;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end else if (busy && finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The fail bits change only when done rises, which the TAP relies on to read them from TCK.
  // The result is therefore not cleared by a start or a reset. Readers qualify it with done.
  always_ff @(posedge clk) begin
    if (rst_n && busy && hold_count == 4'd0 && finished) begin
      result <= fail_seen;
    end
  end

  assign fail = done && result != 96'd0;

endmodule
