// Reset synchronizer

module dep_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_out
);

  logic stage1_n;
  logic stage2_n;
  logic stage3;
  logic stage4_n;

  // Stage 1 clears to Q = 0 (QN = 1) and loads 1
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  // Stage 2 sets to Q = 1 (QN = 0), so its QN is the active-low reset without an inverter
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage2_n)
  );

  // Time the assertion as well. Stage 2 asserts at any moment, so stage 3
  // can go metastable on it and stage 4 gives it a cycle to resolve.
  DFFHQNx1_ASAP7_75t_R u_stage3 (
    .CLK (clk),
    .D   (stage2_n),
    .QN  (stage3)
  );

  DFFHQNx1_ASAP7_75t_R u_stage4 (
    .CLK (clk),
    .D   (stage3),
    .QN  (stage4_n)
  );

  // Bypass in test mode
  assign rst_n_early = test_mode ? rst_n_in : stage2_n;
  assign rst_n_out = test_mode ? rst_n_in : stage4_n;

endmodule
