// Small block for the flat timing fault

module flat_block (clk, in, out);
  input clk;
  input in;
  output out;
  wire n1, n2, n3, n4;

  DFFHQNx1_ASAP7_75t_L first_reg (.CLK(clk), .D(in), .QN(n1));
  INVx1_ASAP7_75t_R inverter1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R inverter2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R inverter3 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L last_reg (.CLK(clk), .D(n4), .QN(out));
endmodule
