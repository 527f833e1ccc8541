# Top ECO settings

# Route every net again after the repair, from the global route's guides
# With only the touched nets and their neighbours destroyed, the detailed router stopped 30 minutes in with
# DRT-1231 on a scan pin that a new cell had left without access.
set eco_full_reroute 1

# Route globally afresh after the repair, with no incremental route open
# The third pass's ECO spent more than 50 minutes on one thread in the incremental global route's end, rerouting
# all 56,101 nets whose wires it had destroyed; a global route of the whole top takes about two minutes.
set eco_fresh_global_route 1

# Registers at ports, as sign-off counts them (flow/scripts/port_clock.tcl); up to the run top-closure,
# this stage left out every register at an output, because it dropped the outputs' fan-in start points by their
# direction, and a register's clock pin is an input: the merge unit's 400 egress registers, 53 ps early on average,
# were never seen.
source [file join flow scripts port_clock.tcl]

# Move the registers at ports whose clock arrives far from the clock's mean onto a nearby leaf net nearer the mean
# A register moves only to a leaf under the same clock gate (or the same ungated tree): a rebuild from a clean
# checkout moved an ungated register of g_ingress[1] onto a leaf behind g_ingress[0]'s hash clock gate, which
# sign-off's equivalence and gate-level simulation then failed.
# Sign-off holds every register at a port within 50 ps of its clock's mean arrival at SS (port_skew). The second
# pass missed it on 106 of 1,284 port registers, worst the tracker's link_tx_data registers at +52.5 ps, whose
# leaves the tree had balanced against other registers. The registers at ports are those that the inputs reach
# and those that the outputs' fan-in starts from, as sign-off counts them. Each far register is reconnected to the
# leaf net, among those driven by a clock buffer within max_distance, whose registers' mean arrival lies nearest
# the clock's mean, when that gains at least 5 ps, the farthest first and at most max_added to a leaf, so that no
# leaf's slew grows much. Returns the number of registers moved.
# The clock gate or port that a clock net hangs from, through the tree's buffers
proc clock_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [$net getName]
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input == "" } {
      return [$driver getName]
    }
    set net $input
  }
}

proc balance_port_registers { clock_name corner tolerance max_distance max_added } {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock_name] name pins means
  if { ![dict exists $means $corner] } {
    error "no arrival of $clock_name at $corner"
  }
  set mean [dict get $means $corner]
  set scale [sta::time_sta_ui 1.0]

  # Registers at ports
  set at_ports [port_register_names]

  # Each leaf net's mean arrival, with its driver's place
  set latency [dict create]
  dict for {pin corners} $pins {
    if { [dict exists $corners $corner] } {
      dict set latency [sta::get_full_name $pin] [dict get $corners $corner]
    }
  }
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin_name [string map {\\ {}} $pin_name]
        if { [dict exists $latency $pin_name] } {
          set sum [expr {$sum + [dict get $latency $pin_name]}]
          incr count
        }
      }
    }
    if { $driver == "" || $count == 0 || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [$driver getLocation] x y
    lappend leaves [list $net [expr {$sum / $count}] $x $y [clock_root $net]]
  }

  # Move each far register, the farthest first
  set far {}
  dict for {pin time} $latency {
    set inst_name [file dirname $pin]
    set off [expr {abs($time - $mean)}]
    if { [dict exists $at_ports $inst_name] && $off * $scale > $tolerance } {
      lappend far [list $pin $time $off]
    }
  }
  set moved 0
  set added [dict create]
  set limit [ord::microns_to_dbu $max_distance]
  foreach entry [lsort -real -decreasing -index 2 $far] {
    lassign $entry pin time off
    set inst_name [file dirname $pin]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if { $inst == "NULL" } {
      error "no instance $inst_name"
    }
    set clock_iterm [$inst findITerm [file tail $pin]]
    set root [clock_root [$clock_iterm getNet]]
    lassign [$inst getLocation] rx ry
    set best ""
    set best_off $off
    foreach leaf $leaves {
      lassign $leaf net leaf_time lx ly leaf_root
      if { $leaf_root != $root || abs($lx - $rx) + abs($ly - $ry) > $limit
           || ([dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $max_added) } {
        continue
      }
      set leaf_off [expr {abs($leaf_time - $mean)}]
      if { $leaf_off < $best_off } {
        set best $net
        set best_off $leaf_off
      }
    }
    if { $best == "" || ($off - $best_off) * $scale < 5.0 || $best == [$clock_iterm getNet] } {
      if { $off * $scale > 50.0 } {
        step [format "port register %s: clock at %+.1f ps from the mean, no leaf nearer the mean within reach" \
          $inst_name [expr {($time - $mean) * $scale}]]
      }
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    dict incr added [$best getName]
    incr moved
    step [format "port register %s: clock at %+.1f ps from the mean, moved to %s at %+.1f ps" $inst_name \
      [expr {($time - $mean) * $scale}] [$best getName] [expr {$best_off * $scale}]]
  }
  set over 0
  foreach entry $far {
    if { [lindex $entry 2] * $scale > 50.0 } {
      incr over
    }
  }
  step [format "%d registers at ports lay more than 50 ps from the mean, %d were moved" $over $moved]
  return $moved
}

# Repair slew with the test controls free, and hold with the banks' arcs 10% early rather than the constraints' 5%
# The second pass ended with 149 slew misses at sign-off, most on the test enables of clock gates that timing
# repair had cloned (up to 0.83 ns in shift mode): scan_en's nets were buffered only at placement, where design
# repair runs with the test controls free, and the later repairs left them alone under case analysis.
# Flat timing of the second pass, with the banks' netlists and parasitics, read hold on paths from bank output
# registers into the top (u_bank3 qry_key into the records SRAM, u_bank1 out_data into the merge) 10.3 ps worse
# than their views gave (-1.3 against +9.0 ps); the views' clock-to-output at FF is about 216 ps, so 5% more early
# derate on the banks leaves the top that margin on them. Setup is repaired with the constraints' derates.
# The registers at ports are balanced first, on the routed parasitics, so that hold repair sees their new clocks.
# A leaf whose port registers the route reads more than 20 ps early gets one more buffer at its leaf buffer, as
# at the tree stage: from the tree to the global route the install and egress registers fell from 11 and 13 ps
# before the mean to 35 and 30 ps, and the run top-closure lost about 13 ps more on the egress registers from
# the detailed route to the final database.
proc eco_repair { } {
  set clock_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]
  delay_early_port_leaves clk slow 20.0 25.0 1 $clock_buffer {} clkbuf_port_eco
  balance_port_registers clk slow 40.0 40.0 8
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
