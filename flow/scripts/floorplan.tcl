# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
step "floorplan of $level from $::env(NETLIST)"
read_layout_views
read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# Size the outline, place the macros and the pins
source flow/$level/floorplan.tcl

# Fix the macros and give each its keep-out
set halo_dbu [ord::microns_to_dbu $macro_halo]
foreach inst [instances_of_class BLOCK] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Cut the rows at the keep-outs and insert taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep signal routing on the level's layers
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Report the floorplan
report_floorplan $work/reports/2_floorplan.txt

# Report setup at the slow corner before placement, cell delays only, for the stage margins
read_sdc $::env(SDC)
set stream [open $work/reports/2_floorplan_timing.txt w]
puts $stream "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $stream "tns_ps [format %.1f [sta::total_negative_slack -max]]"
close $stream
step [format "2_floorplan: WNS %.1f ps without wires at the slow corner" [sta::worst_slack -max]]

ord::write_db $work/2_floorplan.odb
step "wrote $work/2_floorplan.odb"
