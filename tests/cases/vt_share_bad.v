// Two-bit counter with too many SLVT cells

module vt_share_bad (clk, rst_n, enable, count);
  input clk;
  input rst_n;
  input enable;
  output [1:0] count;
  wire [1:0] next;
  wire [1:0] cleared;
  wire carry;
  wire low_n;
  wire high_n;

  XOR2xp5_ASAP7_75t_SL u_sum0 (.A(count[0]), .B(enable), .Y(next[0]));
  AND2x2_ASAP7_75t_SL u_carry (.A(count[0]), .B(enable), .Y(carry));
  XOR2xp5_ASAP7_75t_SL u_sum1 (.A(count[1]), .B(carry), .Y(next[1]));
  AND2x2_ASAP7_75t_L u_clear0 (.A(next[0]), .B(rst_n), .Y(cleared[0]));
  AND2x2_ASAP7_75t_R u_clear1 (.A(next[1]), .B(rst_n), .Y(cleared[1]));
  DFFHQNx1_ASAP7_75t_R u_bit0 (.CLK(clk), .D(cleared[0]), .QN(low_n));
  DFFHQNx1_ASAP7_75t_R u_bit1 (.CLK(clk), .D(cleared[1]), .QN(high_n));
  INVx1_ASAP7_75t_R u_out0 (.A(low_n), .Y(count[0]));
  INVx1_ASAP7_75t_R u_out1 (.A(high_n), .Y(count[1]));
endmodule
