# Detailed route and fill

source [file join [file dirname [info script]] route_setup.tcl]

step "detailed route of $level"
read_db $work/6_grt.odb
set block [ord::get_db_block]

# Route on the guides of the global route
set drc_report $work/reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $work/reports/6_route_maze.log -verbose 1
set violations [count_markers $drc_report]
step "detailed route left $violations violations"

ord::write_db $work/6_droute.odb

# Repair antennas and route again where the rules find any
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
set antennas [check_antennas -report_file $work/reports/6_route_antennas.txt]
if { $antennas > 0 } {
  step "repair $antennas antenna violations"
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -verbose 1
  set violations [count_markers $drc_report]
  set antennas [check_antennas -report_file $work/reports/6_route_antennas.txt]
}

# Fill every row with the set-up's fillers and connect their supply pins
filler_placement $::tech(fill_cells)
global_connect
check_placement -verbose

set stream [open $work/reports/6_route.txt w]
puts $stream "drc $violations"
puts $stream "antennas $antennas"
close $stream
report_floorplan $work/reports/6_route_floorplan.txt
if { $violations > 0 } {
  ord::write_db $work/6_route_failed.odb
  error "detailed route left $violations violations, see $drc_report"
}

ord::write_db $work/6_route.odb
step "wrote $work/6_route.odb"
