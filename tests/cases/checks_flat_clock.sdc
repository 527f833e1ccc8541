# Constraints of the small top, with a 1.0 GHz clock that every path meets

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 30 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
