// A clock tree with one branch four buffers deeper than the other

module clock_skewed (clk, d, q);
  input clk;
  input d;
  output [1:0] q;
  wire root, near, far_1, far_2, far_3, far_4, far;

  BUFx4_ASAP7_75t_L root_buffer (.A(clk), .Y(root));
  BUFx4_ASAP7_75t_L near_buffer (.A(root), .Y(near));
  BUFx4_ASAP7_75t_L far_buffer1 (.A(root), .Y(far_1));
  BUFx4_ASAP7_75t_L far_buffer2 (.A(far_1), .Y(far_2));
  BUFx4_ASAP7_75t_L far_buffer3 (.A(far_2), .Y(far_3));
  BUFx4_ASAP7_75t_L far_buffer4 (.A(far_3), .Y(far_4));
  BUFx4_ASAP7_75t_L far_buffer5 (.A(far_4), .Y(far));
  DFFHQNx1_ASAP7_75t_L near_reg (.CLK(near), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L far_reg (.CLK(far), .D(d), .QN(q[1]));
endmodule
