# Move late branches of a clock tree to earlier tree nets
#
# Branch points that the tree builder puts over macros end up elsewhere once legalized, so a whole branch can hang
# from far away through one long wire and arrive late. This finds each largest subtree whose registers all arrive
# later than the clock's mean by more than the tolerance, and feeds its top buffer from the tree net whose arrival,
# with the wire to the buffer, lands nearest the buffer's input arrival less the excess, and lies no further from
# the buffer than its present driver (plus 20 um), so that no branch gets a longer wire than the builder gave it.

# Register clock pins of a clock's tree, through its clock gates
proc tree_register_pins { clock_net } {
  set pins {}
  set stack [list $clock_net]
  set seen [dict create]
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] && [$inst findITerm GCLK] == "NULL" } {
        lappend pins $iterm
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend stack [$out getNet]
        }
      }
    }
  }
  return $pins
}

proc iterm_arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# One pass over a clock's tree, given by the net at its root; returns the number of branches moved
proc balance_late_branches { root_net tolerance } {
  set block [ord::get_db_block]
  set pins [tree_register_pins $root_net]
  if { [llength $pins] == 0 } {
    return 0
  }

  # Arrival below each tree buffer: every register's arrival is counted at each buffer on its way up
  set total 0.0
  set below [dict create]
  set gated [dict create]
  foreach iterm $pins {
    set arrival [iterm_arrival $iterm]
    set total [expr {$total + $arrival}]
    set net [$iterm getNet]
    set chain {}
    while { 1 } {
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      dict lappend below [$inst getName] $arrival
      set input [$inst findITerm A]
      if { $input == "NULL" } {
        # A clock gate: the buffers met so far lie behind it
        set input [$inst findITerm CLK]
        foreach name $chain {
          dict set gated $name 1
        }
      }
      lappend chain [$inst getName]
      if { $input == "NULL" || [$input getNet] == "NULL" } {
        break
      }
      set net [$input getNet]
    }
  }
  set mean [expr {$total / [llength $pins]}]
  step [format "clock %s: %d registers, mean arrival %.1f ps" [$root_net getName] [llength $pins] $mean]

  # The largest late subtrees: buffers whose registers are all late and whose parent's are not
  set moved 0
  foreach name [dict keys $below] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if { $input == "NULL" || ![string match BUF* $master] || [dict exists $gated $name] } {
      continue
    }
    set arrivals [dict get $below $name]
    if { [tcl::mathfunc::min {*}$arrivals] <= $mean + $tolerance } {
      continue
    }
    set parent_driver [driver_of [$input getNet]]
    if { $parent_driver != "NULL" && [dict exists $below [[$parent_driver getInst] getName]]
         && [tcl::mathfunc::min {*}[dict get $below [[$parent_driver getInst] getName]]] > $mean + $tolerance } {
      continue
    }
    set late_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set excess [expr {$late_mean - $mean}]
    set input_arrival [iterm_arrival $input]
    set target [expr {$input_arrival - $excess}]
    lassign [$inst getLocation] x y
    set reach 1e12
    if { $parent_driver != "NULL" } {
      lassign [[$parent_driver getInst] getLocation] px py
      set reach [expr {[ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]] + 20.0}]
    }

    # Candidate nets: outputs of tree buffers not below this one, with an estimate of the wire to this buffer
    set best NULL
    set best_error 1e12
    foreach candidate [dict keys $below] {
      if { $candidate == $name || [dict exists $gated $candidate] } {
        continue
      }
      set driver_inst [$block findInst $candidate]
      set out [$driver_inst findITerm Y]
      if { $out == "NULL" || [$out getNet] == "NULL" } {
        continue
      }
      # Skip the buffers of this subtree, whose arrivals are all late ones of this subtree
      set inside 1
      foreach arrival [dict get $below $candidate] {
        if { $arrival <= $mean + $tolerance } {
          set inside 0
          break
        }
      }
      if { $inside } {
        continue
      }
      lassign [$driver_inst getLocation] dx dy
      set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      if { $distance > $reach } {
        continue
      }
      set estimate [expr {[iterm_arrival $out] + 0.35 * $distance}]
      if { abs($estimate - $target) < $best_error } {
        set best_error [expr {abs($estimate - $target)}]
        set best [$out getNet]
        set best_distance $distance
      }
    }
    if { $best == "NULL" } {
      continue
    }
    $input disconnect
    $input connect $best
    step [format "branch %s (%d registers, %.1f ps late) moved from an input at %.1f ps to %s, %.1f um away" \
      $name [llength $arrivals] $excess $input_arrival [$best getName] $best_distance]
    incr moved
  }
  return $moved
}

# Move each leaf buffer of the tree that lies far from its registers to their centre
# A leaf buffer far from its registers drives a long wire, which can slow their clock edge past the slew limit.
# The caller legalizes the moved buffers.
proc centre_leaf_buffers { max_distance } {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { ![$master isSequential] || [$master isBlock] || [[$iterm getInst] findITerm GCLK] != "NULL" } {
        set loads 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if { $loads == 0 } {
      continue
    }
    set centre_x [expr {int($sum_x / $loads)}]
    set centre_y [expr {int($sum_y / $loads)}]
    lassign [$inst getLocation] x y
    if { [ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] > $max_distance } {
      $inst setLocation $centre_x $centre_y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  return $moved
}
