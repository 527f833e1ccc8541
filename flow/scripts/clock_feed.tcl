# Feed late clock branches that hang from far tree buffers through chains of their own
#
# Sourced by a level's own tree settings after flow/scripts/clock_balance.tcl, whose procedures it uses.

# Feed the late branches that hang from far tree buffers through a chain of their own from the tree's root
# The builder's branch points avoid the macros, so a region beyond a macro, such as a narrow channel at the die's
# edge, can hang from a branch buffer on the far side of the macro through one long wire, after a path that runs
# up and down the channel between the macros, and its registers then arrive late. No tree net within the balancing
# reach is early enough to take such a branch. Each ungated tree buffer whose registers all arrive later than the
# clock's mean by more than the tolerance, and whose driver lies more than far um away (the topmost of a line of
# such buffers), joins a group with the other such buffers within far um of it. A chain of buffers from the root
# buffer's net, one every step um along x and then along y, ends in a buffer at the group's centre that feeds the
# group's buffers. The chain's first buffer then takes the ungated tree net near the root whose arrival, with the
# wire to it, lands nearest the root net's arrival plus the group's earliness, so that the group arrives near the
# mean; the caller's port-leaf step delays port registers that remain early. The new buffers are named
# prefix_G_N. The caller legalizes them. Returns the number of branches fed anew.
proc feed_far_late_branches { root_net tolerance far step buffer_master prefix estimate } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if { $master == "NULL" } {
    error "no buffer $buffer_master"
  }
  set pins [tree_register_pins $root_net]
  if { [llength $pins] == 0 } {
    return 0
  }

  # Arrival below each ungated tree buffer, as the balancing step counts it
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

  # Late branches that hang through a long wire: ungated tree buffers whose registers all arrive later than the
  # mean by more than the tolerance and whose driver lies more than far um away, the topmost of each such line
  set far_dbu [ord::microns_to_dbu $far]
  set hanging [dict create]
  dict for {name arrivals} $below {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if { $input == "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [dict exists $gated $name]
         || [$input getNet] == "NULL" || [tcl::mathfunc::min {*}$arrivals] <= $mean + $tolerance } {
      continue
    }
    set parent [driver_of [$input getNet]]
    if { $parent == "NULL" || [[$parent getInst] findITerm A] == "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[$parent getInst] getLocation] px py
    if { abs($px - $x) + abs($py - $y) > $far_dbu } {
      dict set hanging $name [list $inst $x $y \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]]
    }
  }
  set late {}
  dict for {name entry} $hanging {
    # Leave out a branch below another hanging one
    set inst [lindex $entry 0]
    set above 0
    set net [[$inst findITerm A] getNet]
    while { $net != "NULL" } {
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        break
      }
      if { [dict exists $hanging [[$driver getInst] getName]] } {
        set above 1
        break
      }
      set input [[$driver getInst] findITerm A]
      if { $input == "NULL" } {
        break
      }
      set net [$input getNet]
    }
    if { !$above } {
      lappend late $entry
    }
  }
  if { [llength $late] == 0 } {
    step [format "clock %s: no late branch far from its driver (mean %.1f ps)" [$root_net getName] $mean]
    return 0
  }

  # Groups of late branches within far um of the group's first branch, from the left
  set groups {}
  foreach leaf [lsort -integer -index 1 $late] {
    lassign $leaf inst x y
    set joined 0
    for { set g 0 } { $g < [llength $groups] } { incr g } {
      lassign [lindex $groups $g 0] first fx fy
      if { abs($fx - $x) + abs($fy - $y) <= $far_dbu } {
        lset groups $g [concat [lindex $groups $g] [list $leaf]]
        set joined 1
        break
      }
    }
    if { !$joined } {
      lappend groups [list $leaf]
    }
  }

  # The root buffer: the ungated tree buffer with the most registers below it, the earliest of those, whose net is
  # the trunk of the register tree (buffers that feed hardened blocks or clock gates alone have fewer)
  set root_driver NULL
  set root_count 0
  set root_arrival 1e12
  dict for {name arrivals} $below {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if { $input == "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [dict exists $gated $name]
         || [$input getNet] == "NULL" } {
      continue
    }
    set count [llength $arrivals]
    set arrival [iterm_arrival $input]
    if { $count > $root_count || ($count == $root_count && $arrival < $root_arrival) } {
      set root_driver $inst
      set root_count $count
      set root_arrival $arrival
    }
  }
  if { $root_driver == "NULL" } {
    error "clock [$root_net getName] has no root buffer"
  }
  set source [[$root_driver findITerm Y] getNet]
  lassign [$root_driver getLocation] rx ry
  set step_dbu [ord::microns_to_dbu $step]

  set fed 0
  set group_index 0
  set chains {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
      incr sum_x [lindex $leaf 1]
      incr sum_y [lindex $leaf 2]
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    # Points along x at the root's height, then along y, one every step, ending at the group's centre
    set points {}
    set length [expr {abs($cx - $rx) + abs($cy - $ry)}]
    set count [expr {max(1, int(ceil(double($length) / $step_dbu)))}]
    for { set i 1 } { $i <= $count } { incr i } {
      set along [expr {$length * $i / $count}]
      if { $along <= abs($cx - $rx) } {
        set px [expr {$rx + ($cx > $rx ? $along : -$along)}]
        set py $ry
      } else {
        set px $cx
        set rest [expr {$along - abs($cx - $rx)}]
        set py [expr {$ry + ($cy > $ry ? $rest : -$rest)}]
      }
      lappend points [list [expr {int($px)}] [expr {int($py)}]]
    }
    set net $source
    set first NULL
    set index 0
    foreach point $points {
      set name ${prefix}_${group_index}_$index
      set inst [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      if { $first == "NULL" } {
        set first $inst
      }
      set net $out
      incr index
    }
    foreach leaf $group {
      set input [[lindex $leaf 0] findITerm A]
      $input disconnect
      $input connect $net
      incr fed
    }
    lappend chains [list $group_index $first $group [llength $points]]
    step [format "clock %s: %d late branches (up to %.1f ps late) at (%.1f, %.1f) fed through %d buffers from %s" \
      [$root_net getName] [llength $group] [tcl::mathfunc::max {*}[lmap leaf $group {lindex $leaf 3}]] \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [llength $points] [$source getName]]
    incr group_index
  }
  global_connect
  {*}$estimate

  # The ungated nets of the tree: those that the root net reaches through buffers alone
  set ungated {}
  set stack [list $root_net]
  set seen [dict create]
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend ungated $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
           && [[$iterm getMTerm] getName] == "A" } {
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend stack [$out getNet]
        }
      }
    }
  }

  # Move each chain's start to the ungated tree net that brings its group nearest the mean, among nets whose
  # driver lies within step um of the root buffer, measuring again after each pass, three passes at most
  for { set pass 0 } { $pass < 3 } { incr pass } {
    if { $pass > 0 } {
      {*}$estimate
    }
    set total 0.0
    set all [tree_register_pins $root_net]
    foreach iterm $all {
      set total [expr {$total + [iterm_arrival $iterm]}]
    }
    set mean [expr {$total / [llength $all]}]
    set changed 0
    foreach chain $chains {
      lassign $chain group_index first group stages
      set first_input [$first findITerm A]
      set source_arrival [iterm_arrival $first_input]
      set total 0.0
      set count 0
      foreach leaf $group {
        foreach iterm [tree_register_pins [[[lindex $leaf 0] findITerm Y] getNet]] {
          set total [expr {$total + [iterm_arrival $iterm]}]
          incr count
        }
      }
      set error [expr {$total / $count - $mean}]
      if { abs($error) <= $tolerance / 4.0 } {
        step [format "chain %d, pass %d: its %d registers arrive %+.1f ps from the mean" $group_index $pass $count \
          $error]
        continue
      }
      set target [expr {$source_arrival - $error}]
      lassign [$first getLocation] fx fy
      set best NULL
      set best_error 1e12
      foreach candidate $ungated {
        if { [string match ${prefix}_* [$candidate getName]] } {
          continue
        }
        set driver [driver_of $candidate]
        if { $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL"
             || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        if { abs($dx - $rx) + abs($dy - $ry) > $step_dbu } {
          continue
        }
        set distance [ord::dbu_to_microns [expr {abs($dx - $fx) + abs($dy - $fy)}]]
        set estimate_arrival [expr {[iterm_arrival $driver] + 0.35 * $distance}]
        if { abs($estimate_arrival - $target) < $best_error } {
          set best_error [expr {abs($estimate_arrival - $target)}]
          set best $candidate
        }
      }
      if { $best != "NULL" && $best != [$first_input getNet] } {
        $first_input disconnect
        $first_input connect $best
        step [format "chain %d, pass %d: its %d registers arrived %+.1f ps from the mean; its start moved to %s" \
          $group_index $pass $count $error [$best getName]]
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  return $fed
}
