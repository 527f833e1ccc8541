# Written by make handoff (flow/scripts/handoff.py) from func.sdc
# Directory bank, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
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

# Test controls
if {![info exists ::test_controls_free] || !$::test_controls_free} {
  # Hold scan and test off in functional use. The flow sets ::test_controls_free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
  # Hold test mode off in functional use, as for scan_en above
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# The clock port's driver is left out while timing views are written, because write_timing_model adds it to every arc.
if {[info exists ::writing_views] && $::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets against the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Descriptor from the crossbar, registered at the bank edge
# Inputs from the hub's registers hold their data at least 90 ps past the mean clock arrival: the top's hold
# repair sees the bank's hold arcs and keeps that. With 0 ps, the bank's hold repair had put six delay buffers
# (about 190 ps at SS) between in_sig and its register, which the crossbar's paths into the bank then lacked at
# the top; the top read 118 ps of hold slack at the bank's inputs.
set lookup_in [get_ports {in_valid in_desc* in_stream in_local in_dest* in_set* in_sig*}]
set_input_delay {*}$outside -max 600 $lookup_in
set_input_delay {*}$outside -min 90 $lookup_in

# Lookup output to the merge, and the busy flag to the crossbar
set lookup_out [get_ports {out_valid out_data* out_stream out_release in_busy}]
set_output_delay {*}$outside -max 600 $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

# Release credit from the merge, which feeds control logic
set_input_delay {*}$outside -max 400 [get_ports rel_credit]
set_input_delay {*}$outside -min 0 [get_ports rel_credit]

# Installs
set install_in [get_ports {ins_valid ins_key* ins_set* ins_sig* ins_owner* ins_state*}]
set_input_delay {*}$outside -max 600 $install_in
set_input_delay {*}$outside -min 90 $install_in
set_output_delay {*}$outside -max 600 [get_ports ins_ready]
set_output_delay {*}$outside -min 0 [get_ports ins_ready]

# Tracker updates
set update_in [get_ports {trk_valid trk_kind trk_entry* trk_gen* trk_owner* trk_state*}]
set_input_delay {*}$outside -max 600 $update_in
set_input_delay {*}$outside -min 90 $update_in
set_output_delay {*}$outside -max 600 [get_ports trk_ready]
set_output_delay {*}$outside -min 0 [get_ports trk_ready]

# Queries and cancels to the tracker
set query_out [get_ports {qry_valid qry_entry* qry_gen* qry_key* qry_dest* cancel_valid cancel_entry* cancel_gen*}]
set_output_delay {*}$outside -max 600 $query_out
set_output_delay {*}$outside -min 0 $query_out
set_input_delay {*}$outside -max 400 [get_ports qry_ready]
set_input_delay {*}$outside -min 0 [get_ports qry_ready]

# Configuration, reset and status
set control_in [get_ports {age_interval* rst_n}]
set_input_delay {*}$outside -max 600 $control_in
set_input_delay {*}$outside -min 0 $control_in
set status_out [get_ports {slots_low init_done evt_*}]
set_output_delay {*}$outside -max 600 $status_out
set_output_delay {*}$outside -min 0 $status_out

# Scan data, which carries nothing while scan_en is low
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test controls, timed only while the flow leaves them free
if {[info exists ::test_controls_free] && $::test_controls_free} {
  set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
