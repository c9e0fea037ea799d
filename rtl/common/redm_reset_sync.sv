// Reset synchronizer: asserts with the pin and releases on the second clock edge.
module redm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic stage1_qn;
  logic stage1_q;
  logic stage2_qn;

  // Test mode holds off the clear so that scan capture cannot reset the block.
  assign clear_n = rst_pin_n | test_mode;

  // STAGES
  // Both stages are set (QN low) by the clear and shift in a low Q after release.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (clear_n),
    .RESETN (1'b1),
    .QN     (stage1_qn)
  );

  assign stage1_q = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_q),
    .SETN   (clear_n),
    .RESETN (1'b1),
    .QN     (stage2_qn)
  );

  // OUTPUT
  // In test mode the pin drives the domain's reset directly.
  assign rst_sync_n = test_mode ? rst_pin_n : stage2_qn;

endmodule
