// Port views of the cells that the RTL instantiates

(* blackbox *)
module fakeram7_256x34(output [33:0] rd_out, input [7:0] addr_in, input we_in, input [33:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_128x64(output [63:0] rd_out, input [6:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_64x256(output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_L(output GCLK, input ENA, input SE, input CLK);
endmodule
