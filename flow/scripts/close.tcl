# Closing ECO on the repaired, routed database
# The last misses are mended with few changes to the layout: threshold-voltage swaps for setup, which keep every
# cell's layout and wires; delay buffers at the endpoints for hold; repeaters halfway along long nets that miss the
# slew limit; and clock cells moved off supply rails that only one strap feeds. The nets of new and moved cells and of their neighbours are routed
# again, and the detailed router then reroutes others too, so the swap stage after the extraction (swap.tcl)
# settles the last picoseconds by swaps alone. A level's own settings (flow/LEVEL/close.tcl) may change the targets.

source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

step "closing ECO of $level"
read_libraries {slow fast}
read_db $work/6_eco.odb
set block [ord::get_db_block]

# Escape the dividers of clone names outside the module hierarchy, as the extraction did, so the SPEF finds them
escape_flat_dividers

# Read the parasitics ahead of the constraints, as sign-off does, since the port budgets' reference register is
# chosen from the clock arrivals seen when the SDC is read
foreach corner {slow fast} {
  read_spef -corner $corner $work/6_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_model
set_dont_use $dont_use_cells
set figures [report_stage_timing 6_close_before]

# Targets (ps): endpoints below close_setup_target at the slow corner get faster cells on their worst path, and
# endpoints between registers below close_hold_target at the fast corner get delay buffers, with a few ps more than
# the swap stage's target, since the detailed router moves wires that the stage did not touch
set close_setup_target 10.0
set close_hold_target 5.0
# Paths launched inside these hardened blocks get close_block_hold_margin more
set close_block_masters {}
set close_block_hold_margin 0.0
# Paths into these blocks' inputs get close_block_setup_margin + close_block_slew_factor * (slew - close_block_view_slew)
# more setup target, for what the blocks' timing views leave out (block_input_margins in vt_swap.tcl)
set close_block_setup_margin 0.0
set close_block_slew_factor 0.0
set close_block_view_slew 0.0
set close_setup_rounds 3
set close_hold_cell BUFx2_ASAP7_75t_R
set close_hold_buffers_max 3
# Nets that miss the slew limit with loads farther than this (um) from their driver get a repeater halfway
set close_repeater_span 60.0
set close_repeater_cell BUFx16f_ASAP7_75t_R
# Such nets within close_slew_margin percent of the kit's slew limit (close_slew_limit, ps, on every pin) get one too
set close_slew_limit 320.0
set close_slew_margin 10.0
# Clock cells farther than this (um) from the nearest strap of a supply that reaches their row are moved to it
set close_strap_distance 3.0
# With close_split_hold_branches, a load that misses close_setup_target behind a delay buffer of the tree stage's
# hold repair is moved onto that buffer's input net, where its hold slack at the fast corner stays at least
# close_split_hold_floor (ps)
set close_split_hold_branches 0
set close_split_hold_floor 15.0
# With close_size_slew set (ps), each endpoint that the swaps leave below its setup target gets, on its worst path,
# the stronger master of the same function and flavour that gives the most setup slack through each driver whose
# output slew at SS exceeds close_size_slew, kept only where that slack grows by close_size_gain (ps) or more
set close_size_slew ""
set close_size_gain 1.0
# With close_port_hold_target set (ps), paths from an input port to a register below it at FF get delay buffers too
set close_port_hold_target ""
if { [file exists flow/$level/close.tcl] } {
  source flow/$level/close.tcl
}
set fill_cells [flavoured_fill_cells]

# Setup by swaps, which need no routing
set block_margins [block_input_margins $close_block_masters $close_block_setup_margin $close_block_slew_factor \
  $close_block_view_slew]
step "[dict size $block_margins] block input pins with a setup margin for their views"
set swapped [swap_for_setup $close_setup_target $close_setup_rounds $block_margins]

# Hold: a delay buffer before each endpoint between registers that misses its target, while setup allows
# Paths from and to ports are left to their budgets and to the port hold stage, because with both corners loaded
# this session reads them several ps off sign-off's sessions of one corner each, while paths between registers read
# the same.
remove_fillers
set_global_route_layers
global_route {*}$::global_route_args -start_incremental
set before [placement_snapshot 1]

# Setup-critical loads behind hold buffers: the tree stage's hold repair buffers a net for the register that needs
# the delay, and can leave other loads of the same net, whose paths are long, behind the same buffers. Each such
# load is moved ahead of the nearest hold buffer on its branch (named holdN by the repair), onto that buffer's input
# net, and is moved back unless its setup slack then grows and its hold slack stays at close_split_hold_floor or
# more. No cell is added or moved; the old and new nets are routed again with the rest.
proc buffer_branch_loads { pin depth } {
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if { [regexp {^(BUF|HB)} [get_property $cell ref_name]] } {
      lappend loads {*}[buffer_branch_loads [get_pins -of_objects $cell -filter "direction==output"] \
        [expr {$depth + 1}]]
    } else {
      lappend loads [list $load $depth]
    }
  }
  return $loads
}
proc split_hold_branches { setup_below hold_floor } {
  # The nearest hold buffer of each load behind one whose output misses setup_below
  set nearest [dict create]
  foreach cell [get_cells -quiet hold*] {
    if { ![regexp {^hold[0-9]+$} [get_full_name $cell]] || ![regexp {^(BUF|HB)} [get_property $cell ref_name]] } {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set slack [get_property $output slack_max]
    if { $slack eq "" || $slack >= $setup_below } {
      continue
    }
    foreach entry [buffer_branch_loads $output 0] {
      lassign $entry load depth
      set name [get_full_name $load]
      if { ![dict exists $nearest $name] || [lindex [dict get $nearest $name] 1] > $depth } {
        dict set nearest $name [list $cell $depth]
      }
    }
  }
  set nets [dict create]
  dict for {name entry} $nearest {
    set load [get_pins $name]
    set setup [get_property $load slack_max]
    if { $setup eq "" || $setup >= $setup_below } {
      continue
    }
    set hold [get_property $load slack_min]
    set cell [lindex $entry 0]
    set iterm [sta::sta_to_db_pin $load]
    set old_net [$iterm getNet]
    set new_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]]
    $iterm disconnect
    $iterm connect $new_net
    set setup_after [get_property $load slack_max]
    set hold_after [get_property $load slack_min]
    if { $hold_after eq "" || $hold_after < $hold_floor || $setup_after eq "" || $setup_after <= $setup } {
      $iterm disconnect
      $iterm connect $old_net
      step [format "load %s stays behind %s: setup %.1f to %s ps, hold %.1f to %s ps" $name \
        [get_full_name $cell] $setup $setup_after $hold $hold_after]
      continue
    }
    dict set nets [$old_net getName] $old_net
    dict set nets [$new_net getName] $new_net
    step [format "load %s moved ahead of %s onto %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name \
      [get_full_name $cell] [$new_net getName] $setup $setup_after $hold $hold_after]
  }
  return $nets
}
set split_nets [dict create]
if { $close_split_hold_branches } {
  set split_nets [split_hold_branches $close_setup_target $close_split_hold_floor]
  step "[dict size $split_nets] nets changed by loads moved ahead of hold buffers"
}

# Setup by stronger drivers, where the swaps leave an endpoint below its target: a driver with a slow output edge
# on the worst path, typically a small cell on a long wire, gets the stronger master of its function and flavour
# that gives the most setup slack through its output. A resized cell is legalized and its nets are routed again
# with the rest.
proc stronger_masters { master } {
  if { ![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_(ASAP7_75t_(R|L|SL))$} [$master getName] -> base drive suffix tail] } {
    return {}
  }
  set strength [string map {p .} $drive]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if { ![regexp "^${base}x(\[0-9p\]+)f?_${tail}\$" [$other getName] -> other_drive]
           || [string map {p .} $other_drive] <= $strength } {
        continue
      }
      set allowed 1
      foreach pattern $::dont_use_cells {
        if { [string match $pattern [$other getName]] } {
          set allowed 0
        }
      }
      if { $allowed } {
        lappend found [$other getName]
      }
    }
  }
  return $found
}
proc size_for_setup { target rounds margins slew_floor gain } {
  set widest 0.0
  foreach margin [dict values $margins] {
    set widest [expr {max($widest, $margin)}]
  }
  set sized 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    # Read every path before changing the netlist, since a change frees the paths found before it
    set paths {}
    foreach path [endpoint_paths max slow [expr {$target + $widest}]] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set extra [expr {[dict exists $margins $endpoint] ? [dict get $margins $endpoint] : 0.0}]
      if { [get_property $path slack] < $target + $extra } {
        lappend paths $path
      }
    }
    set drivers [dict create]
    foreach path $paths {
      foreach pair [path_data_cells $path] {
        lassign $pair inst pin
        set slew [get_property $pin slew_max]
        if { $slew ne "" && $slew > $slew_floor && ![dict exists $drivers [$inst getName]] } {
          dict set drivers [$inst getName] [list $inst [get_full_name $pin] $slew]
        }
      }
    }
    set changed 0
    dict for {name entry} $drivers {
      lassign $entry inst pin_name slew
      set original [[$inst getMaster] getName]
      set before [get_property [get_pins $pin_name] slack_max]
      set best $original
      set best_slack $before
      foreach candidate [stronger_masters [$inst getMaster]] {
        replace_cell $name $candidate
        set slack [get_property [get_pins $pin_name] slack_max]
        if { $slack ne "" && $slack > $best_slack } {
          set best $candidate
          set best_slack $slack
        }
      }
      if { $best != $original && $best_slack >= $before + $gain } {
        replace_cell $name $best
        incr changed
        step [format "setup: %s from %s to %s, output slew %.1f ps, slack through it %.1f to %.1f ps" $name \
          $original $best $slew $before $best_slack]
      } else {
        replace_cell $name $original
      }
    }
    incr sized $changed
    step [format "sizing round %d: %d endpoints below %+.1f ps or their margin above it, %d drivers stronger, WNS now %.1f ps" \
      $round [llength $paths] $target $changed [sta::worst_slack -max]]
    if { $changed == 0 } {
      break
    }
  }
  return $sized
}
set sized 0
if { $close_size_slew ne "" } {
  set sized [size_for_setup $close_setup_target $close_setup_rounds $block_margins $close_size_slew $close_size_gain]
}

set hold_buffers 0
for { set round 1 } { $round <= $close_hold_buffers_max } { incr round } {
  # Read every path before changing the netlist, since a change frees the paths found before it
  set misses {}
  set hold_bound [expr {$close_hold_target + $close_block_hold_margin}]
  if { $close_port_hold_target ne "" } {
    set hold_bound [expr {max($hold_bound, $close_port_hold_target)}]
  }
  foreach path [endpoint_paths min fast $hold_bound] {
    set pin [get_property $path endpoint]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    if { [get_property $start is_port] || [get_property $pin is_port] } {
      if { $close_port_hold_target ne "" && [get_property $start is_port] && ![get_property $pin is_port]
           && $slack < $close_port_hold_target } {
        lappend misses [list $pin $slack]
      }
      continue
    }
    set target $close_hold_target
    if { [get_property [get_cells -of_objects $start] ref_name] in $close_block_masters } {
      set target [expr {$close_hold_target + $close_block_hold_margin}]
    }
    if { $slack < $target } {
      lappend misses [list $pin $slack]
    }
  }
  set fixed 0
  foreach miss $misses {
    lassign $miss pin slack
    set setup [get_property $pin slack_max]
    if { $setup ne "" && $setup < $close_setup_target + 20.0 } {
      step [format "hold at %s: %.1f ps, but setup has only %.1f ps" [get_full_name $pin] $slack $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    incr hold_buffers
    insert_buffer -buffer_cell $close_hold_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name close_hold_$hold_buffers -net_name close_hold_net_$hold_buffers
    step [format "hold at %s: %.1f ps, delay buffer close_hold_%d" [get_full_name $pin] $slack $hold_buffers]
    incr fixed
  }
  step [format "hold round %d: %d delay buffers, worst hold now %.1f ps" $round $fixed [sta::worst_slack -min]]
  if { $fixed == 0 } {
    break
  }
}

# Long crossings: each net whose loads miss the slew limit on the extraction, more than close_repeater_span from
# its driver, gets a repeater halfway between them, moved out of any macro onto its nearest edge inside the core,
# since no buffer stands over a macro. Design repair does not serve here: with the extraction alone it falls back
# to wire load models, and with estimated wires it puts its long-wire buffer at the edge of the macro that the net
# crosses, which leaves the crossing to one driver.
proc outside_macros { x y halo } {
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      # The nearest edge whose side lies inside the core
      set edges {}
      foreach edge [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
        lassign $edge distance ex ey
        if { $ex > [$core xMin] && $ex < [$core xMax] && $ey > [$core yMin] && $ey < [$core yMax] } {
          lappend edges $edge
        }
      }
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    }
  }
  return [list $x $y]
}
# A net read just under the limit here can miss it once it is routed again, so the limit is tightened by
# close_slew_margin while the nets are chosen. A design limit also binds the pins of hardened blocks and SRAMs,
# whose views give none, so those pins are left out, and the limit is then lifted to one that no pin reaches,
# under which the kit's own limits bind as before.
set repeaters 0
set crossing_loads [dict create]
set_max_transition [expr {$close_slew_limit * (1.0 - $close_slew_margin / 100.0)}] [current_design]
set near_limit [slew_violations]
set_max_transition 1.0e6 [current_design]
step "[llength $near_limit] pins within $close_slew_margin% of the slew limit, macro pins included"
foreach name $near_limit {
  set pin [get_pins -quiet $name]
  if { $pin == "" || [get_property $pin direction] != "input" } {
    continue
  }
  if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    continue
  }
  set net [get_nets -of_objects $pin]
  if { [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
    continue
  }
  dict lappend crossing_loads [get_full_name $net] $pin
}
dict for {net_name loads} $crossing_loads {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { $driver == "" } {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found lx ly
    incr sum_x $lx
    incr sum_y $ly
  }
  set lx [expr {$sum_x / [llength $loads]}]
  set ly [expr {$sum_y / [llength $loads]}]
  if { [ord::dbu_to_microns [expr {abs($lx - $dx) + abs($ly - $dy)}]] < $close_repeater_span } {
    continue
  }
  lassign [outside_macros [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}] [ord::microns_to_dbu 3.0]] x y
  incr repeaters
  insert_buffer -buffer_cell $close_repeater_cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name close_repeater_$repeaters -net_name close_repeater_net_$repeaters
  step [format "slew on %s: repeater close_repeater_%d at (%.1f, %.1f) um for %d loads" $net_name $repeaters \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads]]
}

# Clock cells at the dead end of a rail: a row that ends at a macro's halo gets its rails' vias from one side only,
# and a clock buffer at that end can see the level's worst static drop. Each clock cell whose nearest strap of
# either supply reaching its row lies farther than close_strap_distance is moved beside it.
proc row_straps { net_name layer } {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer } {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}
set straps [dict create VDD [row_straps VDD M5] VSS [row_straps VSS M5]]
set limit [ord::microns_to_dbu $close_strap_distance]
set moved 0
set free_cells {}
set pinned {}
set core_x [[$block getCoreArea] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm Y]
  if { $iterm == "NULL" } {
    continue
  }
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set target ""
  foreach supply {VDD VSS} {
    set nearest ""
    foreach strap [dict get $straps $supply] {
      lassign $strap x y0 y1
      if { $y0 < [$box yMax] && $y1 > [$box yMin]
           && ($nearest == "" || abs($x - $centre) < abs($nearest - $centre)) } {
        set nearest $x
      }
    }
    if { $nearest != "" && abs($nearest - $centre) > $limit } {
      set target $nearest
    }
  }
  if { $target == "" } {
    continue
  }
  # Put the cell on the site grid over the strap, and let the logic cells of its row within 5 um make room, since
  # the fillers' gaps lie elsewhere; the cell stays where it is if a clock or fixed cell stands in the way
  set width [expr {[$box xMax] - [$box xMin]}]
  set x [expr {$core_x + $site_width * round(($target - $width / 2 - $core_x) / double($site_width))}]
  set reach [ord::microns_to_dbu 5.0]
  set room {}
  set blocked ""
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box yMin] != [$box yMin] || [$other_box xMax] <= $x - $reach || [$other_box xMin] >= $x + $width + $reach
         || [$other getName] == [$inst getName] } {
      continue
    }
    set output [$other findITerm Y]
    set clock [expr {$output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK"}]
    if { $clock || [$other getPlacementStatus] != "PLACED" } {
      if { [$other_box xMax] > $x && [$other_box xMin] < $x + $width } {
        set blocked [$other getName]
      }
      continue
    }
    lappend room $other
  }
  if { $blocked != "" } {
    step [format "clock cell %s stays %.2f um from its strap: %s stands over the strap" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($target - $centre)}]] $blocked]
    continue
  }
  set shift [expr {$x - [$box xMin]}]
  $inst setLocation $x [$box yMin]
  lappend pinned $inst
  lappend free_cells {*}$room
  incr moved
  step [format "clock cell %s moved %.2f um to the strap at x = %.2f um, %d cells of its row free to make room" \
    [$inst getName] [ord::dbu_to_microns $shift] [ord::dbu_to_microns $target] [llength $room]]
}

# Legalize the new and moved cells with the moved clock cells held on their straps, and route their nets and their
# neighbours' again
foreach inst $pinned {
  $inst setPlacementStatus LOCKED
}
legalize_changed $before 1 {20 10} $free_cells
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
lassign [changed_nets $before 1] touched neighbours
dict for {name net} $split_nets {
  dict set touched $name $net
}
step "$swapped cells swapped, $sized drivers stronger, $hold_buffers hold buffers, $repeaters repeaters, $moved clock cells moved; [dict size $touched] nets touched, $neighbours of them beside new or moved cells"
reroute_nets $touched 0 $fill_cells $work/reports/6_close $work/6_close_failed.odb
estimate_parasitics -global_routing
report_stage_timing 6_close_estimate

# Write the closed database, its DEF and netlist
global_connect
ord::write_db $work/6_close.odb
write_def $work/6_close.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $work/6_close.v
step "wrote $work/6_close.odb"
