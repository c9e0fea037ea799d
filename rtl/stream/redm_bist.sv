// March C- engine for the grid banks and then the queue banks, with one fail bit per macro.
module redm_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [11:0]  bist_fail,
  output logic         active,
  output logic         grid_ce,
  output logic         grid_we,
  output logic [7:0]   grid_addr,
  output logic [127:0] grid_wdata,
  output logic         queue_ce,
  output logic         queue_we,
  output logic [6:0]   queue_addr,
  output logic [63:0]  queue_wdata,
  input  logic [127:0] grid_capture [4],
  input  logic [63:0]  queue_capture [8]
);

  // SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // Each runs with a solid background and then a checkerboard, on the grid banks first.
  logic       start;
  logic       running;
  logic       queue_phase;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       two_op;
  logic       is_read;
  logic       value;
  logic       descending;
  logic [7:0] top;
  logic       at_end;
  logic       final_op;
  logic [1:0] pattern;  // {odd bits, even bits}

  assign two_op     = (element != 3'd0) & (element != 3'd5);
  assign is_read    = (element == 3'd5) | (two_op & ~second);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign value      = is_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign top        = queue_phase ? 8'd127 : 8'd255;
  assign at_end     = descending ? (address == 8'd0) : (address == top);
  assign final_op   = (element == 3'd5) & at_end & checkerboard & queue_phase;
  assign pattern    = {value ^ (checkerboard & address[0]), value ^ (checkerboard & ~address[0])};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start        <= 1'b0;
      running      <= 1'b0;
      queue_phase  <= 1'b0;
      checkerboard <= 1'b0;
      element      <= '0;
      second       <= 1'b0;
      address      <= '0;
    end else begin
      start <= bist_start;
      if (start) begin
        running      <= 1'b1;
        queue_phase  <= 1'b0;
        checkerboard <= 1'b0;
        element      <= '0;
        second       <= 1'b0;
        address      <= '0;
      end else if (running) begin
        if (two_op & ~second) begin
          second       <= 1'b1;
        end else begin
          second       <= 1'b0;
          if (~at_end) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element == 3'd5) begin
            element      <= '0;
            address      <= '0;
            checkerboard <= ~checkerboard;
            if (checkerboard) begin
              queue_phase  <= 1'b1;
              running     <= ~queue_phase;
            end
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? top : 8'd0;
          end
        end
      end
    end
  end

  // Ingress stops with the registered start so that ing_tready falls as bist_busy rises.
  assign active      = start | bist_busy;
  assign grid_ce     = running & ~queue_phase;
  assign grid_we     = ~is_read;
  assign grid_addr   = address;
  assign grid_wdata  = {64{pattern}};
  assign queue_ce    = running & queue_phase;
  assign queue_we    = ~is_read;
  assign queue_addr  = address[6:0];
  assign queue_wdata = {32{pattern}};

  // COMPARE
  // Read data is compared two cycles after the read, from the capture registers beside
  // the banks.
  logic       check1_valid;
  logic       check1_queue;
  logic       check1_final;
  logic [1:0] check1_pattern;
  logic       check2_valid;
  logic       check2_queue;
  logic       check2_final;
  logic [1:0] check2_pattern;
  logic [11:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check1_valid <= running & is_read & ~start;
      check2_valid <= check1_valid & ~start;
    end
  end

  always_ff @(posedge clk) begin
    check1_queue   <= queue_phase;
    check1_final   <= final_op;
    check1_pattern <= pattern;
    check2_queue   <= check1_queue;
    check2_final   <= check1_final;
    check2_pattern <= check1_pattern;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mismatch[b] = ~check2_queue & (grid_capture[b] != {64{check2_pattern}});
    end
    for (int b = 0; b < 8; b++) begin
      mismatch[b + 4] = check2_queue & (queue_capture[b] != {32{check2_pattern}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (start) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (check2_valid) begin
      bist_fail <= bist_fail | mismatch;
      if (check2_final) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

endmodule
