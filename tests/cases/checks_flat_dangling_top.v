// Small top with drivers that reach no load

module flat_top (clk, a, spare, y);
  input clk;
  input a;
  input spare;
  output y;
  wire t1, from_block, buffered, dummy;

  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clk), .D(a), .QN(t1));
  flat_block u_block (.clk(clk), .in(t1), .out(from_block));
  BUFx2_ASAP7_75t_R out_buffer (.A(from_block), .Y(buffered));
  BUFx2_ASAP7_75t_R dummy_buffer (.A(t1), .Y(dummy));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk), .D(buffered), .QN(y));
endmodule
