# Timing ECO on the routed database

source [file join [file dirname [info script]] route_setup.tcl]

step "timing ECO of $level"
read_libraries {slow fast}
read_db $work/6_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_model
set_dont_use $dont_use_cells

# Time on the routed parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $work/6_route.spef
}
set figures [report_stage_timing 6_final_before]

# Repair slew and capacitance with a 10% margin, because routed slews came out a few percent above the estimate,
# then setup and hold; a level's own ECO settings may replace this
proc eco_repair { } {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::tech(setup_margin,final) -repair_tns 100
  free_test_controls
  repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations
  hold_test_controls
}
set eco_full_reroute 0
# With eco_fresh_global_route, a level routes globally afresh after the repair instead of incrementally
set eco_fresh_global_route 0
if { [file exists flow/$level/eco.tcl] } {
  source flow/$level/eco.tcl
}

# Take the set-up's fillers in every flavour, because each row keeps the implant of the cells around it
set fill_cells {}
foreach cell $::tech(fill_cells) {
  foreach flavour $::tech(flavours) {
    lappend fill_cells [regsub {_[A-Z]+$} $cell _[string map {VT {}} $flavour]]
  }
}

# Find the clock leaf buffers that stand far from their registers, with the tree's dummy loads beside them
# A leaf of the bank's CAM stood 45 um from its registers, whose clock edge then took 67 ps at TT (the limit is
# 60). The clock-tree stage left it there because a dummy load shared its net.
proc far_clock_leaves { max_distance } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
      continue
    }
    set registers 0
    set dummies {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match clkload* [$load getName]] } {
        lappend dummies $load
        continue
      }
      set master [$load getMaster]
      if { ![$master isSequential] || [$master isBlock] || [$load findITerm GCLK] != "NULL" } {
        set registers 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr registers
    }
    if { $registers == 0 } {
      continue
    }
    set centre_x [expr {int($sum_x / $registers)}]
    set centre_y [expr {int($sum_y / $registers)}]
    lassign [$inst getLocation] x y
    if { [ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] > $max_distance } {
      lappend leaves [list $inst $dummies $centre_x $centre_y]
    }
  }
  return $leaves
}
set far_leaves [far_clock_leaves 15.0]

# Take the routed database as it is when nothing misses
if { [dict get $figures wns_ps] >= 0 && [dict get $figures hold_ps] >= 0
     && [dict get $figures slew_violations] == 0 && [dict get $figures capacitance_violations] == 0
     && [llength $far_leaves] == 0 } {
  step "nothing to fix"
} else {
  # Note each instance's master and place, to find the nets that the repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Move the far clock leaves, then repair slew and capacitance, setup and hold
  step "repair, [llength $far_leaves] clock leaf buffers moved to their registers"
  remove_fillers
  if { !$eco_fresh_global_route } {
    global_route -start_incremental
  }
  foreach leaf $far_leaves {
    lassign $leaf inst dummies centre_x centre_y
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation $centre_x $centre_y
      $cell setPlacementStatus PLACED
    }
  }
  eco_repair

  # Move only new, moved and resized cells while legalizing
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {150 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Destroy the wires of every net whose pins changed or moved, so that the router connects them afresh
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { ![dict exists $before $name] || [dict get $before $name] != $now } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # Destroy the wires of the nets of every cell beside a new or moved one as well
  # The detailed router otherwise stopped with DRT-1231 on a neighbour's pin that a new buffer left no access to.
  set bin [ord::microns_to_dbu 5.0]
  set margin [ord::microns_to_dbu 1.0]
  set changed_bins [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
      continue
    }
    set box [$inst getBBox]
    for { set bx [expr {([$box xMin] - $margin) / $bin - 1}] } { $bx <= ([$box xMax] + $margin) / $bin } { incr bx } {
      for { set by [expr {([$box yMin] - $margin) / $bin - 1}] } { $by <= ([$box yMax] + $margin) / $bin } { incr by } {
        dict lappend changed_bins "$bx $by" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
    if { ![dict exists $changed_bins $key] } {
      continue
    }
    set near 0
    foreach area [dict get $changed_bins $key] {
      lassign $area x0 y0 x1 y1
      if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
        set near 1
        break
      }
    }
    if { !$near } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]] } {
        dict set touched [$net getName] $net
        incr neighbours
      }
    }
  }
  if { $eco_full_reroute } {
    foreach net [$block getNets] {
      if { [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  step "[dict size $touched] nets touched, $neighbours of them beside new or moved cells"
  if { $eco_fresh_global_route } {
    # Route on the layers and with the adjustment of the global route stage
    set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
    global_route -congestion_report_file $work/reports/6_eco_congestion.rpt
  } else {
    global_route -end_incremental -congestion_report_file $work/reports/6_eco_congestion.rpt
  }

  # Route the touched nets and fill again
  set drc_report $work/reports/6_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set violations [count_markers $drc_report]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  if { $violations > 0 } {
    ord::write_db $work/6_eco_failed.odb
    error "detailed route after the ECO left $violations violations, see $drc_report"
  }
  estimate_parasitics -global_routing
  report_stage_timing 6_final_estimate
}

# Write the final database, its DEF and netlist
global_connect
ord::write_db $work/final.odb
write_def $work/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $work/final.v
step "wrote $work/final.odb"
