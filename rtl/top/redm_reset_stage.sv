// Reset stage in the channel beside one partition, cleared with the reset it carries.
module redm_reset_stage (
  input  logic clk,
  input  logic rst_sync_n,
  output logic rst_n
);

  // Keep every instance's own flop. The eight stages share all their inputs, and without the
  // attribute synthesis merges them into one that cannot sit beside every partition.
  (* keep *)
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

endmodule
