# Top ECO settings

# Route every net again after the repair, from the global route's guides
# With only the touched nets and their neighbours destroyed, the detailed router stopped 30 minutes in with
# DRT-1231 on a scan pin that a new cell had left without access.
set eco_full_reroute 1

# Route globally afresh after the repair, with no incremental route open
# The third pass's ECO spent more than 50 minutes on one thread in the incremental global route's end, rerouting
# all 56,101 nets whose wires it had destroyed; a global route of the whole top takes about two minutes.
set eco_fresh_global_route 1

# Delay the leaves whose port registers the route reads early, as the tree stage does
# A leaf whose earliest port register lies more than 20 ps before the clock's mean gets one more buffer at its leaf
# buffer, which this stage's routes then connect. From the tree to the global route the install and egress
# registers fell from 11 and 13 ps before the mean to 35 and 30 ps, and the run top-closure lost about 13 ps more on
# the egress registers from the detailed route to the final database. Registers are no longer moved to other
# leaves here: a net whose connections change loses its routed parasitics, and a move decided after the new
# buffers read the registers of a delayed leaf 70 ps before the mean, where the route put them 44 ps before it
# without the buffer.
# Up to the run top-closure the moves also never saw a register at an output, because they left out the outputs'
# fan-in start points by direction, and a register's clock pin is an input.
source [file join flow scripts port_clock.tcl]

# Repair slew with the test controls free, and hold with the banks' arcs 10% early rather than the constraints' 5%
# The second pass ended with 149 slew misses at sign-off, most on the test enables of clock gates that timing
# repair had cloned (up to 0.83 ns in shift mode): scan_en's nets were buffered only at placement, where design
# repair runs with the test controls free, and the later repairs left them alone under case analysis.
# Flat timing of the second pass, with the banks' netlists and parasitics, read hold on paths from bank output
# registers into the top (u_bank3 qry_key into the records SRAM, u_bank1 out_data into the merge) 10.3 ps worse
# than their views gave (-1.3 against +9.0 ps); the views' clock-to-output at FF is about 216 ps, so 5% more early
# derate on the banks leaves the top that margin on them. Setup is repaired with the constraints' derates.
# The port registers' leaves are delayed first, on the routed parasitics, so that hold repair sees their new clocks.
proc eco_repair { } {
  set clock_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]
  delay_early_port_leaves clk slow 20.0 25.0 1 $clock_buffer {} clkbuf_port_eco
  free_test_controls
  repair_design -slew_margin 10 -cap_margin 10
  hold_test_controls
  repair_timing -setup -setup_margin $::tech(setup_margin,final) -repair_tns 100
  free_test_controls
  set banks [get_cells u_bank*]
  set_timing_derate -early 0.90 -cell_delay $banks
  repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations
  set_timing_derate -early 0.95 -cell_delay $banks
  hold_test_controls
}
