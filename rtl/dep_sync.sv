// Two-flop level synchronizer

module dep_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // First stage is a non-scan flop, kept off the chains
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  always_ff @(posedge clk) begin
    q <= ~stage1_n;
  end

endmodule
