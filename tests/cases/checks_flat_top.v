// Small top for the flat timing fault, its block linked as a netlist

module flat_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire t1, from_block, buffered;

  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clk), .D(a), .QN(t1));
  flat_block u_block (.clk(clk), .in(t1), .out(from_block));
  BUFx2_ASAP7_75t_R out_buffer (.A(from_block), .Y(buffered));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk), .D(buffered), .QN(y));
endmodule
