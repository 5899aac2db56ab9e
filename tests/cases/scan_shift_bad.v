// Scan netlist with crossed chains

// Chain 0 is stitched correctly through buffers, an inverter and a clock
// gate. Chains 1 and 2 swap their scan_out pins, chain 2 has a flop on
// reg_clk and ends on a synchronizer first stage, and one flop is left off
// every chain with SI on its own QN.
module scan_shift_bad (clk, reg_clk, scan_en, test_mode, data_in, scan_in, scan_out, data_out);
  input clk;
  input reg_clk;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output data_out;
  wire gated_clk;
  wire in_0;
  wire a0_n;
  wire a1_n;
  wire a1_p;
  wire a1_hold;
  wire a2_n;
  wire b0_n;
  wire b1_n;
  wire c0_n;
  wire c1_n;
  wire c2_n;
  wire d0_n;
  wire mixed;

  // Chain 0
  BUFx2_ASAP7_75t_R input_0 (.A(scan_in[0]), .Y(in_0));
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(in_0), .QN(a0_n));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(data_in[1]), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L a1 (.CLK(gated_clk), .D(a0_n), .SE(scan_en), .SI(a0_n), .QN(a1_n));
  INVx1_ASAP7_75t_R invert_0 (.A(a1_n), .Y(a1_p));
  HB1xp67_ASAP7_75t_R hold_0 (.A(a1_p), .Y(a1_hold));
  SDFHx2_ASAP7_75t_SL a2 (.CLK(clk), .D(a1_p), .SE(scan_en), .SI(a1_hold), .QN(a2_n));
  BUFx2_ASAP7_75t_R output_0 (.A(a2_n), .Y(scan_out[0]));

  // Chain 1, ending at scan_out[2]
  SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(b0_n));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk), .D(b0_n), .SE(scan_en), .SI(b0_n), .QN(b1_n));
  BUFx2_ASAP7_75t_R output_2 (.A(b1_n), .Y(scan_out[2]));

  // Chain 2, ending at scan_out[1], with c1 on reg_clk
  SDFHx1_ASAP7_75t_R c0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[2]), .QN(c0_n));
  SDFHx1_ASAP7_75t_R c1 (.CLK(reg_clk), .D(c0_n), .SE(scan_en), .SI(c0_n), .QN(c1_n));
  SDFHx1_ASAP7_75t_R \u_sync.u_stage1  (.CLK(clk), .D(c1_n), .SE(scan_en), .SI(c1_n), .QN(c2_n));
  BUFx2_ASAP7_75t_R output_1 (.A(c2_n), .Y(scan_out[1]));

  // Unstitched flop
  SDFHx1_ASAP7_75t_R d0 (.CLK(clk), .D(mixed), .SE(scan_en), .SI(d0_n), .QN(d0_n));
  NAND2xp5_ASAP7_75t_R mix (.A(a2_n), .B(test_mode), .Y(mixed));
  BUFx2_ASAP7_75t_R output_data (.A(d0_n), .Y(data_out));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
