# Written by make handoff (flow/scripts/handoff.py) from shift.sdc
# Directory bank, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because their Liberty is a typical view only
foreach sram {fakeram7_256x34 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Select the scan path of every flip-flop while shifting
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on while shifting, as the tester does
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port at the tester's 20% of the shift period
# The data inputs from the hub's registers keep their hold budget of 90 ps, as in the functional mode: the same
# registers drive them, and the bank's hold repair, which runs on the functional constraints, counts on it.
set outside [at_mean_arrival clk]
set data_in [get_ports {in_valid in_desc* in_stream in_local in_dest* in_set* in_sig* ins_valid ins_key* ins_set*
  ins_sig* ins_owner* ins_state* trk_valid trk_kind trk_entry* trk_gen* trk_owner* trk_state*}]
set data_names [lmap port $data_in {get_full_name $port}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni [concat {scan_en test_mode} $data_names]} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 2000 $data_in
set_input_delay {*}$outside -min 90 $data_in
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
