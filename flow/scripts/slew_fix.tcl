# Slew stage: the pins that the swap stage leaves over their slew limit or near it, and slow hardened-block inputs
# Each net with a standard cell's pin over its limit less slew_margin on the closed database's extraction gets a
# stronger driver of the same function, or, where the kit has none, a buffer beside its driver. The margin covers
# the slew that a pin gains when this stage routes its neighbours again.
# Each net into a hardened block's input pin whose slew there exceeds block_input_slew, on a path within
# block_input_slack of the setup limit in the blocks' timing views, gets a repeater halfway between its driver and
# the block's pin. The views' delay inside a block reads short against the flat netlist when the input's slew is
# far above the slew of the driver that the block was built for (its constraints name a BUFx4).
# Only these cells and their neighbours move, and only their nets are routed again. VT swaps leave wires unchanged,
# so the extraction of the closed database stays true for the swapped one.
# A second round (SLEW_ROUND=2) reads the extraction of the first round's database and mends only the pins still over
# the limit itself, which the first round's routes can push over it: a net whose farthest load lies more than
# slew_repeater_span from its driver gets a repeater halfway, any other a stronger driver as above.

source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set round [expr {[info exists ::env(SLEW_ROUND)] ? $::env(SLEW_ROUND) : 1}]
set stem [expr {$round == 1 ? "6_slew" : "6_slew$round"}]
set parasitics [expr {$round == 1 ? "6_close.spef" : "final.spef"}]
step "slew stage of $level, round $round, on $parasitics"
read_libraries {slow fast}
read_db $work/final.odb
set block [ord::get_db_block]

# Read the parasitics ahead of the constraints, as sign-off does
escape_flat_dividers
foreach corner {slow fast} {
  read_spef -corner $corner $work/$parasitics
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use_cells
set figures [report_stage_timing ${stem}_before]

# The target below the kit's slew limit, and the hardened-block input rule (ps)
# The kit's cells allow 320 ps at every corner (default_max_transition); the stage aims slew_margin below that.
set slew_margin [expr {$round == 1 ? 16.0 : 0.0}]
set slew_repeater_span 60.0
set slew_repeater_cell BUFx16f_ASAP7_75t_R
set block_input_slew 150.0
set block_input_slack 100.0
set_max_transition [expr {320.0 - $slew_margin}] [current_design]

# Standard cells' pins over the target
# Hardened blocks' input pins have no limit of their own in their views, so the design-wide target would list
# them too: they are left to the rule below.
proc slew_violators { } {
  set report $::work/reports/${::stem}_violators.txt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

# Hardened blocks' input pins over block_input_slew on a path within block_input_slack of its setup limit
proc slow_block_inputs { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] != "input" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { [$iterm getNet] == "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if { $slew == "" || $slack == "" || $slack == "INF" } {
        continue
      }
      if { $slew > $::block_input_slew && $slack < $::block_input_slack } {
        lappend pins [list $pin $iterm $slew $slack]
      }
    }
  }
  return $pins
}

# The strongest master of the same function and flavour that the flow may use, or none
proc stronger_master { master } {
  if { ![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_(ASAP7_75t_(R|L|SL))$} [$master getName] -> base drive suffix tail] } {
    return ""
  }
  set strength [string map {p .} $drive]
  set best ""
  set best_strength $strength
  foreach candidate [[ord::get_db] getLibs] {
    foreach other [$candidate getMasters] {
      if { ![regexp "^${base}x(\[0-9p\]+)f?_${tail}\$" [$other getName] -> other_drive] } {
        continue
      }
      set other_strength [string map {p .} $other_drive]
      if { $other_strength <= $best_strength } {
        continue
      }
      set allowed 1
      foreach pattern $::dont_use_cells {
        if { [string match $pattern [$other getName]] } {
          set allowed 0
        }
      }
      if { $allowed } {
        set best [$other getName]
        set best_strength $other_strength
      }
    }
  }
  return $best
}

set pins [slew_violators]
step "[llength $pins] pins over [expr {320.0 - $slew_margin}] ps of slew"
set block_pins {}
if { $round == 1 } {
  set block_pins [slow_block_inputs]
}
step "[llength $block_pins] hardened-block input pins over $block_input_slew ps of slew within $block_input_slack ps of setup"
set fill_cells [flavoured_fill_cells]
if { [llength $pins] > 0 || [llength $block_pins] > 0 } {
  remove_fillers
  set_global_route_layers
  global_route {*}$::global_route_args -start_incremental
  set before [placement_snapshot 1]
  set buffer_cell [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]

  # A repeater halfway between the driver, a cell or a port, and each slow block input
  set repeated 0
  foreach entry $block_pins {
    lassign $entry pin iterm slew slack
    set db_net [$iterm getNet]
    set source ""
    foreach other [$db_net getITerms] {
      if { [$other isOutputSignal] } {
        set source [$other getAvgXY]
      }
    }
    foreach bterm [$db_net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set box [$bterm getBBox]
        set source [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if { $source == "" } {
      error "net [$db_net getName] of a block input has no driver"
    }
    lassign $source found_source source_x source_y
    lassign [$iterm getAvgXY] found_pin pin_x pin_y
    if { !$found_source || !$found_pin } {
      error "no location for the driver or the block pin of net [$db_net getName]"
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set x [ord::dbu_to_microns [expr {($source_x + $pin_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($source_y + $pin_y) / 2}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -location [list $x $y] -buffer_name block_input_buffer_$repeated -net_name block_input_net_$repeated
    step "slew: $name ([format %.1f $slew] ps, setup [format %.1f $slack] ps) through block_input_buffer_$repeated at ($x, $y)"
    incr repeated
  }

  # Each driver once
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      error "slew violator $name is not a pin of $level"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      error "slew violator $name has no net"
    }
    set db_net [sta::sta_to_db_net $net]
    set driver NULL
    foreach iterm [$db_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      error "net [$db_net getName] of $name has no driving cell"
    }
    dict set drivers [[$driver getInst] getName] [list $driver $db_net]
  }

  # In the second round a repeater halfway along a long net; a stronger driver where the kit has one, else a
  # buffer beside the driver for every load
  set resized 0
  set buffered 0
  set prefix [expr {$round == 1 ? "slew" : "slew$round"}]
  dict for {name entry} $drivers {
    lassign $entry driver db_net
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { $round > 1 } {
      lassign [$driver getAvgXY] found driver_x driver_y
      set far 0
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach iterm [$db_net getITerms] {
        if { [$iterm isInputSignal] } {
          lassign [$iterm getAvgXY] found load_x load_y
          set far [expr {max($far, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          incr sum_x $load_x
          incr sum_y $load_y
        }
      }
      if { [ord::dbu_to_microns $far] > $slew_repeater_span } {
        set count [llength $loads]
        set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / $count) / 2}]]
        set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / $count) / 2}]]
        insert_buffer -buffer_cell $slew_repeater_cell -load_pins $loads -location [list $x $y] \
          -buffer_name ${prefix}_repeater_$buffered -net_name ${prefix}_repeater_net_$buffered
        step [format "slew: %s drives its %d loads, %.1f um away, through %s_repeater_%d at (%.1f, %.1f)" $name \
          $count [ord::dbu_to_microns $far] $prefix $buffered $x $y]
        incr buffered
        continue
      }
    }
    set stronger ""
    if { ![$master isSequential] && ![$master isBlock] } {
      set stronger [stronger_master $master]
    }
    if { $stronger != "" } {
      replace_cell $name $stronger
      step "slew: $name from [$master getName] to $stronger"
      incr resized
      continue
    }
    set loads {}
    foreach iterm [$db_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_buffer_$buffered -net_name ${prefix}_buffer_net_$buffered
    step "slew: $name drives its [llength $loads] loads through ${prefix}_buffer_$buffered"
    incr buffered
  }

  # Legalize the changed cells and route their nets and their neighbours' again
  legalize_changed $before 1 {20 10}
  lassign [changed_nets $before 1] touched neighbours
  step "$resized drivers resized, $buffered buffers, $repeated block input repeaters; [dict size $touched] nets touched, $neighbours of them beside changed cells"
  reroute_nets $touched 0 $fill_cells $work/reports/$stem $work/final_${prefix}_failed.odb
}

# Write the final database, its DEF and netlist
global_connect
ord::write_db $work/final.odb
write_def $work/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $work/final.v
step "wrote $work/final.odb"
