# Scan chain stitching by location

# Order one band of flops in lanes that run to and fro, starting and ending at the pin edge
proc order_scan_band { flops first_descending lane_width } {
  set flops [lsort -real -index 1 $flops]
  set span [expr {[lindex $flops end 1] - [lindex $flops 0 1]}]
  set lanes [expr {max(2, 2 * int(round($span / (2.0 * $lane_width))))}]
  set count [llength $flops]
  set ordered {}
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set members [lsort -real -index 2 [lrange $flops $first $last]]
    if { ($lane % 2 == 0) == $first_descending } {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

# Remove a net that has lost its loads, with the buffers and ties that drove only it
proc prune_net { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set inputs {}
        break
      }
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [[$inst getMaster] isSequential] || [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune_net $input
    }
  }
}

# Give a port a net of its own if it has none
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Give a flop output a net of its own if it has none
proc output_net { flop } {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

# Stitch each clock's scan flops into its chains, nearest flops in turn
# An SDFH has only QN, so the chain inverts at every flop and the report lists the flops in shift order.
proc stitch_scan_chains { chains pin_edge first_stage_pattern lane_width report } {
  set block [ord::get_db_block]
  switch $pin_edge {
    east { set axis {y x} ; set first_descending 1 }
    west { set axis {y x} ; set first_descending 0 }
    north { set axis {x y} ; set first_descending 1 }
    south { set axis {x y} ; set first_descending 0 }
  }
  set stream [open $report w]

  # Group the chains by clock
  set clocks {}
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    dict lappend clocks $clock [list $scan_in $scan_out]
  }

  set chained {}
  dict for {clock ports} $clocks {
    # Collect the clock's scan flops with their positions
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if { ![string match SDFH* [[$inst getMaster] getName]] } {
        continue
      }
      set box [$inst getBBox]
      set position(x) [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set position(y) [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      lappend flops [list $inst $position([lindex $axis 0]) $position([lindex $axis 1])]
      dict set chained [$inst getName] $clock
    }

    # Cut the clock's flops into bands of equal count, one band a chain
    set flops [lsort -real -index 1 $flops]
    set bands [llength $ports]
    set count [llength $flops]
    for { set band 0 } { $band < $bands } { incr band } {
      lassign [lindex $ports $band] scan_in scan_out
      set members [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
      set order [order_scan_band $members $first_descending $lane_width]

      # Keep a synchronizer's first stage off the end of the chain
      set tail [expr {[llength $order] - 1}]
      while { $tail > 0 && [string match $first_stage_pattern [[lindex $order $tail 0] getName]] } {
        incr tail -1
      }
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

      # Connect scan in, each flop's output to the next flop's SI, and the last flop to scan out
      set previous [port_net $scan_in]
      set wire 0.0
      set last_position {}
      foreach member $order {
        lassign $member flop p s
        set iterm [$flop findITerm SI]
        if { [$iterm getNet] != "NULL" } {
          $iterm disconnect
        }
        $iterm connect $previous
        set previous [output_net $flop]
        if { $last_position != {} } {
          set wire [expr {$wire + abs($p - [lindex $last_position 0]) + abs($s - [lindex $last_position 1])}]
        }
        set last_position [list $p $s]
      }
      set out_port [$block findBTerm $scan_out]
      if { $out_port == "NULL" } {
        error "scan port $scan_out is missing"
      }
      set old_net [$out_port getNet]
      if { $old_net != "NULL" } {
        $out_port disconnect
        prune_net $old_net
      }
      $out_port connect $previous

      puts $stream [format "chain %s %s clock %s flops %d wire_um %.0f" \
        $scan_in $scan_out $clock [llength $order] $wire]
      foreach member $order {
        puts $stream "  [[lindex $member 0] getName]"
      }
      step [format "chain %s to %s on %s: %d flops, %.0f um" $scan_in $scan_out $clock [llength $order] $wire]
    }
  }

  # List scan flops that no chain took
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]] } {
      puts $stream "unchained [$inst getName]"
      step "scan flop [$inst getName] has no clock and joins no chain"
    }
  }
  close $stream
}
