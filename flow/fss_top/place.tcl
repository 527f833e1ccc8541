# Top placement settings

# Gather the install queue and the head logic after it into the middle of the hub, between the four banks' pins
# Left to the placer, the queue sat beside the install port in the east region, and the path from its read slot
# through the head's hash to the banks crossed 215 um of die twice (-133 ps after the tree at the first pass). The
# crossing from the port register to the queue is a whole cycle of its own. A fence did not serve: timing-driven
# global placement stopped on a driver inside it (RSZ-2008), and diverged (GPL-0305) once the scan flops were in it.
proc after_global_placement { } {
  set block [ord::get_db_block]

  # The queue, and the install logic that its outputs reach before a register or a bank pin, through the buffers
  # that timing-driven placement added
  set gathered [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if { [string match u_install/u_queue/* [$inst getName]] } {
      dict set gathered [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  if { [dict size $gathered] == 0 } {
    error "no instance of the install queue to gather"
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [dict exists $gathered [$inst getName]] || [$master isSequential]
           || [$master isBlock] } {
        continue
      }
      if { ![string match u_install/* [$inst getName]] && ![string match BUF* [$master getName]] } {
        continue
      }
      dict set gathered [$inst getName] $inst
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }

  # Lay them out in rows of a box at half density, in their placed order, and leave the rest to legalization
  set area 0.0
  set cells {}
  dict for {name inst} $gathered {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lassign [$inst getLocation] x y
    lappend cells [list $inst $x $y]
  }
  set side [expr {sqrt(2.0 * $area)}]
  set die [$block getDieArea]
  set left [expr {([$die xMin] + [$die xMax]) / 2 - [ord::microns_to_dbu [expr {$side / 2}]]}]
  set bottom [expr {([$die yMin] + [$die yMax]) / 2 - [ord::microns_to_dbu [expr {$side / 2}]]}]
  set right [expr {$left + [ord::microns_to_dbu $side]}]
  set row_height [[lindex $cells 0 0] getMaster]
  set row_height [expr {2 * [$row_height getHeight]}]
  set x $left
  set y $bottom
  foreach cell [lsort -integer -index 2 [lsort -integer -index 1 $cells]] {
    set inst [lindex $cell 0]
    set width [[$inst getMaster] getWidth]
    if { $x + 2 * $width > $right } {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    incr x [expr {2 * $width}]
  }
  step [format "install queue and head: %d cells gathered in %.1f um square at the die centre" \
    [dict size $gathered] $side]
}
