// Plain register stage for the channel routes between the top and the partitions.
module redm_pipe #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep every instance's own flops. The broadcast stages share all inputs but the drop bit, and
  // without the attribute synthesis merges them into one stage that cannot sit beside every
  // partition.
  (* keep *)
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
