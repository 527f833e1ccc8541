# Top ECO settings

# Route every net again after the repair, from the global route's guides
# With only the touched nets and their neighbours destroyed, the detailed router stopped 30 minutes in with
# DRT-1231 on a scan pin that a new cell had left without access.
set eco_full_reroute 1

# Repair hold with the banks' arcs 10% early rather than the constraints' 5%
# Flat timing of the second pass, with the banks' netlists and parasitics, read hold on paths from bank output
# registers into the top (u_bank3 qry_key into the records SRAM, u_bank1 out_data into the merge) 10.3 ps worse
# than their views gave (-1.3 against +9.0 ps); the views' clock-to-output at FF is about 216 ps, so 5% more early
# derate on the banks leaves the top that margin on them. Setup is repaired first, with the constraints' derates.
proc eco_repair { } {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::tech(setup_margin,final) -repair_tns 100
  set banks [get_cells u_bank*]
  set_timing_derate -early 0.90 -cell_delay $banks
  free_test_controls
  repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations
  hold_test_controls
  set_timing_derate -early 0.95 -cell_delay $banks
}
