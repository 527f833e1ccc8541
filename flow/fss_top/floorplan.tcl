# Top floorplan

set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set max_routing_layer M7
set edge_region 38.0
# The hub holds the crossbar, the merge with its release queues, the tracker and the AHB slave. At 70 um, once the
# release queues had added 3,216 flip-flops, placement pushed the crossbar's queues 53 um further west on average,
# and their paths to the east banks read -387 ps at global route. 80 um keeps the die under its 95,000 um2.
set hub_width 80.0
set spine_height 20.0

# Size the die around the four banks, the hub column and the spine
# The east region takes the west region's width, so that the banks and the clock root are symmetric about the centre.
set bank_master [[ord::get_db] findMaster fss_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set core_width [expr {0.054 * ceil((2 * $edge_region + 2 * $bank_width + $hub_width) / 0.054)}]
set core_height [expr {0.27 * ceil((2 * $bank_height + $spine_height) / 0.27)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
step [format "top outline %.3f x %.3f um around banks of %.3f x %.3f um" \
  $die_width $die_height $bank_width $bank_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set hub_left [expr {$centre_x - $hub_width / 2}]
set hub_right [expr {$centre_x + $hub_width / 2}]

# Face the four banks to the hub: u_bank0 north-west R0, u_bank1 north-east MY, u_bank2 south-west MX, u_bank3 south-east R180
set bank_place {
  u_bank0 west north R0
  u_bank1 east north MY
  u_bank2 west south MX
  u_bank3 east south R180
}
foreach {name column row orient} $bank_place {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "bank $name is missing"
  }
  set x [expr {$column == "west" ? $hub_left - $bank_width : $hub_right}]
  set y [expr {$row == "north" ? $core_top - $bank_height : $core_bottom}]
  place_macro_on_grid $inst $x $y $orient
}

# Put the tracker RAM at the north end of the hub, under the link pins
set tracker [instances_of_master fakeram7_64x256]
if { [llength $tracker] != 1 } {
  error "expected one tracker RAM, found [llength $tracker]"
}
set tracker [lindex $tracker 0]
set tracker_width [ord::dbu_to_microns [[$tracker getMaster] getWidth]]
set tracker_height [ord::dbu_to_microns [[$tracker getMaster] getHeight]]
place_macro_on_grid $tracker [expr {$centre_x - $tracker_width / 2}] [expr {$core_top - $tracker_height}] R0

# Put the owner tables in the west region beside the spine, pins west towards the ingress logic
set tables [instances_of_master fakeram7_128x64]
if { [llength $tables] != 2 } {
  error "expected two owner tables, found [llength $tables]"
}
set table_width [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getHeight]]
set table_x [expr {$hub_left - $bank_width - $macro_halo - $table_width}]
place_macro_on_grid [lindex $tables 0] $table_x [expr {$centre_y + $spine_height / 2}] R0
place_macro_on_grid [lindex $tables 1] $table_x [expr {$centre_y - $spine_height / 2 - $table_height}] MX

# Keep general logic out of the spine, which is left to the repeaters of the two crossings
set spine_bottom [expr {$centre_y - $spine_height / 2 + $macro_halo}]
set spine_top [expr {$centre_y + $spine_height / 2 - $macro_halo}]
foreach {left right} [list [expr {$hub_left - $bank_width}] $hub_left $hub_right [expr {$hub_right + $bank_width}]] {
  create_blockage -region [list $left $spine_bottom $right $spine_top] -soft
}

# Place the pins by interface: parser west, state engine east, link north, AHB and test south
proc edge_group { pins edge from to } {
  if { [llength $pins] > 0 } {
    set_io_pin_constraint -pin_names $pins -region [format "%s:%.3f-%.3f" $edge $from $to] -group -order
  }
}
edge_group [ports_matching prs0_*] left [expr {$centre_y + 1.0}] [expr {$centre_y + 60.0}]
edge_group [ports_matching prs1_*] left [expr {$centre_y - 60.0}] [expr {$centre_y - 1.0}]
edge_group [ports_matching egr0_*] right [expr {$centre_y + 1.0}] [expr {$centre_y + 50.0}]
edge_group [ports_matching egr1_*] right [expr {$centre_y - 50.0}] [expr {$centre_y - 1.0}]
edge_group [ports_matching ins_*] right [expr {$centre_y + 52.0}] [expr {$centre_y + 85.0}]
edge_group [ports_matching link_tx_*] top [expr {$hub_left + 1.0}] [expr {$centre_x - 1.0}]
edge_group [ports_matching link_rx_*] top [expr {$centre_x + 1.0}] [expr {$hub_right - 1.0}]
edge_group [ports_matching ahb_*] bottom [expr {$hub_left + 1.0}] [expr {$centre_x - 3.0}]
edge_group [ports_matching hclk hresetn rst_n test_mode scan_en] bottom [expr {$centre_x + 3.0}] [expr {$centre_x + 8.0}]
edge_group [ports_matching scan_in* scan_out*] bottom [expr {$centre_x + 8.0}] [expr {$hub_right - 1.0}]

# Fix the core clock pin at the middle of the south edge, under the clock root
set clock_x [expr {0.012 + 0.048 * round(($centre_x - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.096} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
