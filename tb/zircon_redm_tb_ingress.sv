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
    while (beats < DEPTH && vectors[beats][143:132] != 12'hfff) begin
      beats = beats + 1;
    end
  end

  // DRIVE
  // A valid beat is held until accepted, in reset too, so that a beat is already waiting when rst_n rises.
  always @(posedge clk) begin
    logic [143:0] beat;
    if (tvalid && tready) begin
      sent = sent + 1;
    end
    if (!tvalid || tready) begin
      if (sent < gate && sent < beats) begin
        beat = vectors[sent];
        tvalid <= 1'b1;
        tdata  <= beat[127:0];
        tlast  <= beat[128];
        tuser  <= beat[140:132];
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
