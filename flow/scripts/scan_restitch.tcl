# Scan chain order after the clock tree

source [file join [file dirname [info script]] scan_chains.tcl]

# Follow a net through buffers to the scan-in pin that it feeds, if any
proc next_scan_flop { net } {
  set stack [list $net]
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[$inst getMaster] getName]] } {
        return $inst
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# The flops of a chain in shift order, from its scan-in port
proc trace_scan_chain { scan_in } {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  set flops {}
  set seen [dict create]
  while { 1 } {
    set flop [next_scan_flop $net]
    if { $flop == "NULL" } {
      break
    }
    if { [dict exists $seen [$flop getName]] } {
      error "scan chain from $scan_in loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Stitch each chain again by clock-tree leaf, so that neighbours in shift share a leaf buffer
# Stitched by location alone, neighbours in shift hang on different leaves of the tree, and the skew between the
# leaves costs the shift paths hold buffers. Each chain keeps its flops. Its leaves are visited nearest first, a
# leaf whose registers arrive more than 20 ps after the last one costing 2 um a ps more, and each leaf's flops
# nearest first.
proc restitch_scan_chains { chains first_stage_pattern report } {
  set block [ord::get_db_block]
  set stream [open $report w]
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set flops [trace_scan_chain $scan_in]
    if { [llength $flops] == 0 } {
      error "no scan chain starts at $scan_in"
    }

    # Group the chain's flops by the clock net at their clock pin
    set groups [dict create]
    foreach flop $flops {
      set pin [get_pins [$flop getName]/CLK]
      lassign [$flop getLocation] x y
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] \
        [list $flop [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_property $pin arrival_max_rise]]
    }

    # Visit the leaves from the scan-in port
    lassign [[$block findBTerm $scan_in] getFirstPinLocation] found px py
    set here [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
    set last_arrival 1e12
    set order {}
    while { [dict size $groups] > 0 } {
      set best {}
      set best_cost 1e12
      dict for {name members} $groups {
        foreach member $members {
          lassign $member flop x y arrival
          set cost [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])
                          + 2.0 * max(0.0, $arrival - $last_arrival - 20.0)}]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best $name
          }
        }
      }
      set members [dict get $groups $best]
      dict unset groups $best
      while { [llength $members] > 0 } {
        set index 0
        set nearest 0
        set nearest_distance 1e12
        foreach member $members {
          lassign $member flop x y arrival
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if { $distance < $nearest_distance } {
            set nearest_distance $distance
            set nearest $index
          }
          incr index
        }
        set member [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend order $member
        set here [lrange $member 1 2]
        set last_arrival [lindex $member 3]
      }
    }

    # Keep a synchronizer's first stage off the end of the chain
    set tail [expr {[llength $order] - 1}]
    while { $tail > 0 && [string match $first_stage_pattern [[lindex $order $tail 0] getName]] } {
      incr tail -1
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # Connect the chain again, and drop the nets and buffers that fed only scan inputs
    set old_nets {}
    foreach member $order {
      set iterm [[lindex $member 0] findITerm SI]
      if { [$iterm getNet] != "NULL" } {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    # Start after the scan-in port's buffer, and end on the scan-out port's buffer, where placement put them
    set previous [port_net $scan_in]
    set port_loads [lmap iterm [$previous getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if { [llength $port_loads] == 1 } {
      set port_buffer [[lindex $port_loads 0] getInst]
      if { [string match BUF* [[$port_buffer getMaster] getName]] } {
        set previous [[$port_buffer findITerm Y] getNet]
      }
    }
    set hops 0
    set last {}
    foreach member $order {
      set flop [lindex $member 0]
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
      if { $last != {} && [lindex $member 3] > [lindex $last 3] + 20.0 } {
        incr hops
      }
      set last $member
    }
    set out_port [$block findBTerm $scan_out]
    set old_out [$out_port getNet]
    set out_driver NULL
    if { $old_out != "NULL" } {
      foreach iterm [$old_out getITerms] {
        if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set out_driver [$iterm getInst]
        }
      }
    }
    if { $out_driver != "NULL" } {
      set buffer_input [$out_driver findITerm A]
      if { [$buffer_input getNet] != "NULL" } {
        lappend old_nets [[$buffer_input getNet] getName]
        $buffer_input disconnect
      }
      $buffer_input connect $previous
    } elseif { $old_out == "NULL" || [$old_out getName] != [$previous getName] } {
      if { $old_out != "NULL" } {
        $out_port disconnect
        lappend old_nets [$old_out getName]
      }
      $out_port connect $previous
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if { $net != "NULL" } {
        prune_net $net
      }
    }
    puts $stream "chain $scan_in $scan_out clock $clock flops [llength $order]"
    foreach member $order {
      puts $stream "  [[lindex $member 0] getName]"
    }
    step [format "chain %s stitched again by leaf: %d flops, %d leaves, %d steps to a later leaf" \
      $scan_in [llength $order] [llength [lsort -unique [lmap member $order {[[[lindex $member 0] findITerm CLK] getNet] getName}]]] $hops]
  }
  close $stream
}
