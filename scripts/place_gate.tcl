# Placement gate of the CI flow

source flow/scripts/setup.tcl

set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "none"}]
set failures 0

proc gate_fail { text } {
  puts "GATE FAIL $text"
  incr ::failures
}

step "placement gate of $level on $::env(DB), planted fault: $fault"
read_libraries slow
read_db $::env(DB)
set block [ord::get_db_block]

# Plant the requested fault, to show that the gate catches it
if { $fault == "macro" } {
  set macros [instances_of_class BLOCK]
  set first [lindex $macros 0]
  set second [lindex $macros 1]
  $second setPlacementStatus PLACED
  $second setLocation {*}[$first getLocation]
}
if { $fault == "supply" } {
  set victim [lindex [instances_of_class CORE] 0]
  foreach iterm [$victim getITerms] {
    if { [[$iterm getMTerm] getSigType] == "POWER" } {
      $iterm disconnect
    }
  }
}

# Read the constraints; the wrapper fails on any name that matches nothing
step "reading $::env(SDC)"
read_sdc $::env(SDC)
if { $fault == "sdc" } {
  set_input_delay -clock clk 100 [get_ports no_such_port]
}
set_wire_model
estimate_parasitics -placement

# Report clocking problems between markers, which the wrapper reads
step "constraint set-up"
puts "check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "check_setup end"

# Macros inside the die, on the manufacturing grid, placed and apart
step "macros"
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [instances_of_class BLOCK] {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    gate_fail "macro $name is not placed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    gate_fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    gate_fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      gate_fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $box]
}
step "[llength $boxes] macros checked"

# Every supply pin on a supply net
step "supply pins"
set supply_pins 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    incr supply_pins
    set iterm [$inst findITerm [$mterm getName]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      gate_fail "supply pin [$inst getName]/[$mterm getName] is unconnected"
      continue
    }
    if { [[$iterm getNet] getSigType] != $type } {
      gate_fail "supply pin [$inst getName]/[$mterm getName] is on [[$iterm getNet] getName]"
    }
  }
}
step "$supply_pins supply pins checked"

if { $failures > 0 } {
  puts "PLACEMENT GATE FAIL: $failures problems"
  exit 1
}
puts "PLACEMENT GATE PASS"
