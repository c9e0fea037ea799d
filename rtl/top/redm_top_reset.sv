// Core reset for the top's control logic, released once the partition outputs have settled.
module redm_top_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_sync_n,
  output logic logic_rst_n
);

  // The partitions leave reset one cycle after the top and their outputs take three more cycles
  // to reach the capture registers, so the top's control logic waits four cycles.
  logic [2:0] settle_count;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count == 3'd4;

  // In test mode the reset pin drives the domain directly.
  assign logic_rst_n = test_mode ? rst_sync_n : (rst_sync_n && settled);

endmodule
