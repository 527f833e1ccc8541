# Global route

source [file join [file dirname [info script]] route_setup.tcl]

step "global route of $level"
read_libraries {slow fast}
read_db $work/5_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_model
set_dont_use $dont_use_cells

# Route on the level's layers, clocks from M4 up
set_global_route_layers

# Route, and stop here on overflow, because detailed routing would not converge
set congestion $work/reports/6_grt_congestion.rpt
file delete -force $congestion
global_route {*}$::global_route_args -allow_congestion -verbose -congestion_report_file $congestion
set overflow [count_markers $congestion]
if { $overflow > 0 } {
  ord::write_db $work/6_grt_failed.odb
  error "global route left $overflow congested places, see $congestion"
}
estimate_parasitics -global_routing

# Read the constraints again on the route's parasitics, so that the port budgets count from the register nearest
# the mean as routed: read before any estimate, the reference register is chosen on the cells' delays alone
read_sdc $::env(SDC)
set figures [report_stage_timing 6_grt_initial]

# Apply the level's own settings, which may repair on their own and clear grt_repair
set grt_repair_tns 100
set grt_repair 1
if { [file exists flow/$level/grt.tcl] } {
  source flow/$level/grt.tcl
}

# Repair what global routing moved, then legalize and route again
# The repair runs with no incremental route open: long-wire buffers land at the middle of nets that cross a macro,
# and the legalizer that an incremental route runs keeps to its default displacement, too little to leave the
# macro (DPL-0036). Legalizing here with the stage's own limit and routing every net again costs one more global
# route.
if { $grt_repair && ([dict get $figures wns_ps] < 0 || [dict get $figures hold_ps] < 0
     || [dict get $figures slew_violations] > 0 || [dict get $figures capacitance_violations] > 0) } {
  step "repair after global route"
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::tech(setup_margin,grt) -repair_tns $grt_repair_tns
  free_test_controls
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  hold_test_controls
  detailed_placement -max_displacement {150 100}
  mirror_cells
  global_connect
  step "global route after repair"
  global_route {*}$::global_route_args -allow_congestion -verbose -congestion_report_file $congestion
  estimate_parasitics -global_routing
  set overflow [count_markers $congestion]
  if { $overflow > 0 } {
    ord::write_db $work/6_grt_failed.odb
    error "global route after repair left $overflow congested places, see $congestion"
  }
}
check_placement -verbose

# Report the stage
set figures [report_stage_timing 6_grt]
set stream [open $work/reports/6_grt_timing.txt a]
puts $stream "overflow $overflow"
close $stream
report_floorplan $work/reports/6_grt.txt

# Connect the supplies of the buffers that repair added
global_connect

ord::write_db $work/6_grt.odb
step "wrote $work/6_grt.odb"
