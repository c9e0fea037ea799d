// AXI4-Stream source for one ingress stream, replaying its vector file.
module zircon_redm_tb_ingress #(
  parameter int STREAM = 0,
  parameter int DEPTH  = 32768
) (
  input  logic         clk,
  input  int           gate,          // cumulative beats allowed
  output logic [127:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast,
  output logic [8:0]   tuser,
  output int           sent,          // beats accepted
  output int           beats          // beats in the file
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [143:0] vectors [DEPTH];
  int           lines;
  int           line;                 // line of the next beat
  int           offset;               // beats of that line already offered

  // A line with bit 1 of its tlast field set stands for a run of zero beats, as many as its tdata
  // gives, and only the last of them carries the tlast of bit 0.
  function automatic int line_beats(input logic [143:0] vector);
    return vector[129] ? int'(vector[31:0]) : 1;
  endfunction

  // LOAD
  // The file is pre-filled with a tuser field of all ones, which no beat can carry, to find its end.
  initial begin
    string test_name;
    string path;
    int    file;
    tvalid = 1'b0;
    tdata  = '0;
    tlast  = 1'b0;
    tuser  = '0;
    sent   = 0;
    beats  = 0;
    lines  = 0;
    line   = 0;
    offset = 0;
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = {144{1'b1}};
    end
    if ($value$plusargs("test=%s", test_name)) begin
      path = $sformatf("tests/cases/%s/ing%0d.hex", test_name, STREAM);
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, vectors);
      end
    end
    while (lines < DEPTH && vectors[lines][143:132] != 12'hfff) begin
      if (line_beats(vectors[lines]) < 1) begin
        $error("ing%0d.hex line %0d: a run of %0d beats", STREAM, lines + 1, line_beats(vectors[lines]));
      end
      beats = beats + line_beats(vectors[lines]);
      lines = lines + 1;
    end
  end

  // DRIVE
  // A valid beat is held until accepted, in reset too, so that a beat is already waiting when rst_n rises.
  always @(posedge clk) begin
    logic [143:0] vector;
    if (tvalid && tready) begin
      sent = sent + 1;
    end
    if (!tvalid || tready) begin
      if (sent < gate && sent < beats) begin
        vector = vectors[line];
        tvalid <= 1'b1;
        tuser  <= vector[140:132];
        if (vector[129]) begin
          tdata <= '0;
          tlast <= vector[128] && offset == line_beats(vector) - 1;
        end else begin
          tdata <= vector[127:0];
          tlast <= vector[128];
        end
        offset = offset + 1;
        if (offset == line_beats(vector)) begin
          line   = line + 1;
          offset = 0;
        end
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
