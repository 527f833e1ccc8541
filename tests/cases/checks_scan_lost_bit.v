// Three chains, one behind a clock gate whose test enable is tied low

module scan_lost_bit (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire in0, a0, a1, a1_inverted, a2;
  wire gated_clk, low, b0, b1;
  wire clk_1, clk_2, clk_3, c0, c1, c2;

  // chain 0: a buffer, three flops and an inverter between them
  BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_L a0_reg (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(in0), .QN(a0));
  SDFHx1_ASAP7_75t_L a1_reg (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  INVx1_ASAP7_75t_SL a1_inverter (.A(a1), .Y(a1_inverted));
  SDFHx1_ASAP7_75t_L a2_reg (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1_inverted), .QN(a2));
  BUFx2_ASAP7_75t_R out_buffer0 (.A(a2), .Y(scan_out[0]));

  // chain 1: the gate's enable and test enable are both tied low, so its flop never shifts
  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L b0_reg (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L b1_reg (.CLK(gated_clk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R out_buffer1 (.A(b1), .Y(scan_out[1]));

  // chain 2: each flop one clock buffer deeper than the one before
  BUFx4_ASAP7_75t_L clock_buffer1 (.A(clk), .Y(clk_1));
  BUFx4_ASAP7_75t_L clock_buffer2 (.A(clk_1), .Y(clk_2));
  BUFx4_ASAP7_75t_L clock_buffer3 (.A(clk_2), .Y(clk_3));
  SDFHx1_ASAP7_75t_L c0_reg (.CLK(clk_1), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
  SDFHx1_ASAP7_75t_L c1_reg (.CLK(clk_2), .D(c0), .SE(scan_en), .SI(c0), .QN(c1));
  SDFHx1_ASAP7_75t_L c2_reg (.CLK(clk_3), .D(c1), .SE(scan_en), .SI(c1), .QN(c2));
  BUFx2_ASAP7_75t_R out_buffer2 (.A(c2), .Y(scan_out[2]));
endmodule
