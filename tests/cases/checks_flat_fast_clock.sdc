# Constraints of the small top, with a clock that no path across the block's edge meets

create_clock -name clk -period 60 [get_ports clk]
set_input_delay 30 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
