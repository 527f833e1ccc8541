# Bank floorplan

set utilization 0.50
set aspect_ratio 1.5
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set max_routing_layer M6
set queue_channel 12.0
set way_channel 8.0

# Count the area to be placed, each flop at the size of its scan twin
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQN(x[0-9]_ASAP7_75t_.*)$} [$master getName] -> twin] } {
    set master [[ord::get_db] findMaster SDFH$twin]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Solve the core for the target utilization, taps included
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * double([$tap_master getHeight]) / $dbu2}]
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [expr {$core_height * $aspect_ratio}]
  set taps [expr {($core_height / $row_height) * ($core_width / $tap_distance + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Keep room for the two rows of ways and a corridor between them
set way_master [[ord::get_db] findMaster fakeram7_256x34]
set corridor 4.0
set least_height [expr {2 * [ord::dbu_to_microns [$way_master getHeight]] + 2 * $macro_halo + $corridor}]
if { $core_height < $least_height } {
  step [format "core height %.1f um raised to %.1f um for the directory ways" $core_height $least_height]
  set core_height $least_height
}

# Round the die so that mirrored copies keep their M4 pins on the tracks
set die_height [expr {1.08 + 2.16 * ceil(($core_height + 2 * $core_margin - 1.08) / 2.16)}]
set die_width [expr {0.432 * round($core_height * $aspect_ratio / 0.432)}]
set die_width [expr {$die_width + 2 * $core_margin}]
step [format "bank outline %.3f x %.3f um: cells %.0f um2, macros %.0f um2, taps about %.0f" \
  $die_width $die_height $cell_area $macro_area $taps]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]

# Stand the hold-queue RAM on the west edge, pins east
set queue [instances_of_master fakeram_256x128]
if { [llength $queue] != 1 } {
  error "expected one hold-queue RAM, found [llength $queue]"
}
set queue [lindex $queue 0]
set queue_width [ord::dbu_to_microns [[$queue getMaster] getWidth]]
set queue_height [ord::dbu_to_microns [[$queue getMaster] getHeight]]
set queue_y [expr {$core_bottom + ($core_top - $core_bottom - $queue_height) / 2}]
place_macro_on_grid $queue $core_left $queue_y MY

# Put two directory ways on the north edge and two on the south edge, pins east
set ways [instances_of_master fakeram7_256x34]
if { [llength $ways] != 4 } {
  error "expected four directory ways, found [llength $ways]"
}
set way_width [ord::dbu_to_microns [[[lindex $ways 0] getMaster] getWidth]]
set way_height [ord::dbu_to_microns [[[lindex $ways 0] getMaster] getHeight]]
set column(0) [expr {$core_left + $queue_width + $queue_channel}]
set column(1) [expr {$column(0) + $way_width + $way_channel}]
set row(north) [expr {$core_top - $way_height}]
set row(south) $core_bottom
foreach inst $ways {col side} {0 north 1 north 0 south 1 south} {
  place_macro_on_grid $inst $column($col) $row($side) MY
}

# Order the east-edge pins as the hub meets them, from the spine northwards
set crossbar [ports_matching in_valid in_desc* in_stream in_local in_dest* in_set* in_sig* in_busy]
set merge [ports_matching out_* rel_credit]
set install [ports_matching ins_*]
set tracker [ports_matching trk_* qry_* cancel_*]
set control {}
foreach name [ports_matching *] {
  if { $name != "clk" && $name ni [concat $crossbar $merge $install $tracker] } {
    lappend control $name
  }
}
set pin_groups [list crossbar $crossbar merge $merge control $control install $install tracker $tracker]
set pin_count 0
foreach {name pins} $pin_groups {
  incr pin_count [llength $pins]
}

# Spread the groups along the edge in order, leaving a gap around the central clock pin
set clock_y [expr {0.012 + 0.048 * round(($die_height / 2 - 0.012) / 0.048)}]
set clock_gap 1.0
set edge_bottom [expr {$core_bottom + 1.0}]
set edge_top [expr {$core_top - 1.0}]
set pitch [expr {($edge_top - $edge_bottom - 2 * $clock_gap) / $pin_count}]
set position $edge_bottom
foreach {name pins} $pin_groups {
  set end [expr {$position + $pitch * [llength $pins]}]
  if { $position < $clock_y - $clock_gap && $end > $clock_y - $clock_gap } {
    set below [expr {int(($clock_y - $clock_gap - $position) / $pitch)}]
    set_io_pin_constraint -pin_names [lrange $pins 0 [expr {$below - 1}]] \
      -region [format "right:%.3f-%.3f" $position [expr {$clock_y - $clock_gap}]] -group -order
    set pins [lrange $pins $below end]
    set position [expr {$clock_y + $clock_gap}]
    set end [expr {$position + $pitch * [llength $pins]}]
  }
  set_io_pin_constraint -pin_names $pins -region [format "right:%.3f-%.3f" $position $end] -group -order
  set position $end
}

# Fix the clock pin at the middle of the east edge
place_pin -pin_name clk -layer M4 -location [list $die_width $clock_y] -pin_size {0.096 0.024} \
  -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
