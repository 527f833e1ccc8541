# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

step "placement of $level"
read_libraries slow
read_db $work/3_scan.odb

# Time the functional mode, with the test controls held off as at sign-off
read_sdc $::env(SDC)
set_wire_model
set_dont_use $dont_use_cells

# Limit fanout, so that repair builds trees for scan_en and other wide nets where slew repair alone chains buffers
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# Spread the tie cells over their loads
repair_tie_fanout -separation 2.0 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 2.0 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# Apply the level's own placement settings
if { [file exists flow/$level/place.tcl] } {
  source flow/$level/place.tcl
}

# Place globally, driven by timing and routability
step "global placement"
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
step [format "global placement done, WNS %.1f ps" [sta::worst_slack -max]]
global_connect
ord::write_db $work/4_place_global.odb

# Apply the level's own settings after global placement
if { [llength [info procs after_global_placement]] > 0 } {
  after_global_placement
  estimate_parasitics -placement
}

# Stitch the scan chains by location
source flow/$level/scan.tcl
stitch_scan_chains $scan_chains $scan_pin_edge $first_stage_pattern $scan_lane_width \
  $work/reports/4_scan_chains.txt
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# Release the test controls while repairing, so that scan_en and test_mode get buffer trees, then hold them again.
step "repair design"
buffer_ports
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize within the level's displacement limit, where it gives one
# A buffer that repair puts halfway along a net across a hardened block stands far from any row.
set legalize_args {}
if { [info exists place_max_displacement] } {
  set legalize_args [list -max_displacement $place_max_displacement]
}
detailed_placement {*}$legalize_args
estimate_parasitics -placement

# Repair setup at the slow corner
step "repair timing"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement {*}$legalize_args
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
step "reports"
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $work/reports/4_place_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $work/reports/4_place_endpoints.txt
set stream [open $work/reports/4_place_timing.txt w]
puts $stream [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $stream [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $stream
report_design_area
report_floorplan $work/reports/4_place.txt
step [format "placed WNS %.1f ps, TNS %.1f ps at the slow corner" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Connect the supplies of the buffers that repair added
global_connect

ord::write_db $work/4_place.odb
write_def $work/4_place.def
step "wrote $work/4_place.odb"

# Measure congestion with a global route that is not kept
step "congestion"
set_global_routing_layer_adjustment M2-[[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName] 0.25
global_route -allow_congestion -verbose -congestion_report_file $work/reports/4_place_congestion.rpt
