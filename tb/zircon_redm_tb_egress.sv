// AXI4-Stream sink for the egress, checking every beat against the expected file.
module zircon_redm_tb_egress #(
  parameter int DEPTH = 65536
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  input  logic [23:0]  tuser,
  output int           line,          // next expected line of egr.hex
  output int           lines,         // lines in egr.hex
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [539:0] expected [DEPTH];

  bit           discard;              // between a core reset and the restart step
  int           ignored;
  bit           holding;              // valid and not accepted at the last edge
  logic [536:0] held_beat;
  int           pattern;
  int           low_percent;
  int           low_cycles;
  logic [31:0]  lfsr;

  // LOAD
  // The file is pre-filled with a tlast field of all ones, which no beat can carry, to find its end.
  initial begin
    string test_name;
    string path;
    int    file;
    tready      = 1'b1;
    line        = 0;
    lines       = 0;
    errors      = 0;
    discard     = 1'b0;
    ignored     = 0;
    holding     = 1'b0;
    held_beat   = '0;
    pattern     = 0;
    low_percent = 0;
    low_cycles  = 0;
    lfsr        = 32'h1d87_2b41;
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = {540{1'b1}};
    end
    if ($value$plusargs("test=%s", test_name)) begin
      path = $sformatf("tests/cases/%s/egr.hex", test_name);
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, expected);
      end
    end
    while (lines < DEPTH && expected[lines][515:512] != 4'hf) begin
      lines = lines + 1;
    end
  end

  // CONTROL FROM THE STEP LIST
  task automatic set_ready_pattern(input int select, input int value);
    case (select)
      0: begin
        pattern    = 0;
        low_cycles = 0;
      end
      1: begin
        low_cycles = value;
      end
      2: begin
        pattern     = 2;
        low_percent = (value == 0) ? 50 : value;
      end
      default: begin
        $display("ERROR egress: unknown ready pattern %0d", select);
        errors = errors + 1;
      end
    endcase
  endtask

  task automatic stop_checking();
    discard = 1'b1;
  endtask

  task automatic restart(input int restart_line);
    if (line > restart_line) begin
      $display("ERROR egress: the check had passed line %0d before the restart at line %0d", line, restart_line);
      errors = errors + 1;
    end
    if (ignored != 0) begin
      $display("egress: %0d beats ignored after the reset", ignored);
    end
    discard = 1'b0;
    ignored = 0;
    line    = restart_line;
  endtask

  // READY PATTERN
  // Own LFSR rather than $urandom, so that the gaps do not move when the simulator reseeds.
  always @(posedge clk) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (low_cycles > 0) begin
      tready     <= 1'b0;
      low_cycles  = low_cycles - 1;
    end else if (pattern == 2) begin
      tready <= ((int'(lfsr[15:0]) % 100) >= low_percent);
    end else begin
      tready <= 1'b1;
    end
  end

  // CHECK
  always @(posedge clk) begin
    if (!rst_n) begin
      holding = 1'b0;
    end else begin
      if (holding) begin
        if (!tvalid) begin
          $display("ERROR egress: egr_tvalid fell before the beat was accepted (line %0d)", line);
          errors = errors + 1;
        end else if ({tuser, tlast, tdata} != held_beat) begin
          $display("ERROR egress: beat changed while waiting for egr_tready (line %0d)", line);
          errors = errors + 1;
        end
      end
      holding   = tvalid && !tready;
      held_beat = {tuser, tlast, tdata};
      if (tvalid && tready) begin
        if (discard) begin
          ignored = ignored + 1;
        end else if (line >= lines) begin
          $display("ERROR egress: beat past the last line of egr.hex, tuser %h tlast %0d tdata %h", tuser, tlast, tdata);
          errors = errors + 1;
          line   = line + 1;
        end else begin
          if (tuser != expected[line][539:516] || tlast != expected[line][512] || tdata != expected[line][511:0]) begin
            $display("ERROR egress: line %0d of egr.hex at %0.3f ns", line, $realtime);
            $display("  expected tuser %h tlast %0d tdata %h", expected[line][539:516], expected[line][512], expected[line][511:0]);
            $display("  received tuser %h tlast %0d tdata %h", tuser, tlast, tdata);
            errors = errors + 1;
          end
          line = line + 1;
        end
      end
    end
  end

endmodule
