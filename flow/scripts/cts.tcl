# Clock tree

source [file join [file dirname [info script]] route_setup.tcl]

step "clock tree of $level"
read_libraries {slow fast}
read_db $work/4_place.odb
set block [ord::get_db_block]

read_sdc $::env(SDC)
set_wire_model
set_dont_use $dont_use_cells

# Estimate clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock, so that the tree builder puts them on the register tree and not on a macro tree
set sram_clocks {}
foreach inst [instances_of_master fakeram*] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "SRAM [$inst getName] has no clock"
  }
  lappend sram_clocks $inst [$net getName]
  $iterm disconnect
}
step "took [expr {[llength $sram_clocks] / 2}] SRAM clock pins off the tree"

# Take the hardened blocks off the clock too, and hang each on the tree after it is built (below)
# Left on it as macro sinks, they make the builder balance the register tree against their views' latency with
# chains of delay buffers, which overshoot and leave the registers behind clock gates early.
set block_clocks {}
foreach inst [instances_of_class BLOCK] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend block_clocks $inst [[$iterm getNet] getName]
  $iterm disconnect
}
if { [llength $block_clocks] > 0 } {
  step "took [expr {[llength $block_clocks] / 2}] block clock pins off the tree"
}

set clock_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]
set root_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx16f_}]

# Build the tree from the set-up's LVT clock buffers
# The builder starts its H-tree at the centre of the sinks, which a symmetric floorplan puts at the die centre.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Report where the tree of each clock port starts
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [get_clocks -quiet [$bterm getName]]] == 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    step [format "clock %s starts at %s, %.1f, %.1f um" [$bterm getName] [[$iterm getInst] getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}

# Give each SRAM a leaf buffer of its own, fed from the net above the nearest leaf of its clock net's register tree
# The builder puts the plain registers of a net that also feeds clock gates on a tree of its own (NET_regs),
# whose leaves are the latest, and the leaves of the net's own tree feed only clock gates. An SRAM's clock pin
# is 25 fF, and hung on a leaf with registers it slows their clock edge past the slew limit; a sibling of that
# leaf buffer arrives with the leaf and carries the pin alone.
set leaf_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]
set index 0
foreach {inst old_net} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best NULL
  foreach root [list ${old_net}_regs $old_net] {
    set best_distance 1e12
    foreach net [$block getNets] {
      if { ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> leaf_root] || $leaf_root != $root } {
        continue
      }
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      lassign [[$driver getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $net
        set best_driver [$driver getInst]
      }
    }
    if { $best != "NULL" } {
      break
    }
  }
  if { $best == "NULL" } {
    error "no leaf of the tree of $old_net for SRAM [$inst getName]"
  }
  set parent [[$best_driver findITerm A] getNet]
  if { $parent == "NULL" } {
    error "leaf buffer [$best_driver getName] has no input net"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_sram_$index]
  set leaf [odb::dbNet_create $block clknet_sram_$index]
  $leaf setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  step [format "SRAM %s on its own leaf buffer from %s, beside leaf %s (%.1f um from the pin)" [$inst getName] \
    [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect

# Legalize the tree's buffers, some of which the builder leaves over a macro, far from any row
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement

# Read the constraints again with the tree built, so that the port budgets count from the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move leaf buffers that lie far from their registers to the registers' centre
source [file join [file dirname [info script]] clock_balance.tcl]
set moved [centre_leaf_buffers 15.0]
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement
step "$moved leaf buffers moved to the centre of their registers"

# Move late branches of each clock's tree to earlier tree nets, a few passes at most
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [get_clocks -quiet [$bterm getName]]] == 0 } {
    continue
  }
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set moved [balance_late_branches $net $clock_balance_tolerance]
    estimate_parasitics -placement
    if { $moved == 0 } {
      break
    }
  }
}

# Stitch the scan chains again by leaf of the tree
source [file join [file dirname [info script]] scan_restitch.tcl]
source flow/$level/scan.tcl
restitch_scan_chains $scan_chains $first_stage_pattern $work/reports/5_scan_chains.txt
estimate_parasitics -placement

# Hang the hardened blocks on the tree
if { [llength $block_clocks] > 0 } {
  source [file join [file dirname [info script]] cts_blocks.tcl]
}
# Apply the level's own tree settings
if { [file exists flow/$level/cts.tcl] } {
  source flow/$level/cts.tcl
}
step [format "tree built, WNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_clock_skew > $work/reports/5_cts_skew.txt
report_clock_latency -include_internal_latency > $work/reports/5_cts_latency.txt

# Repair setup, then hold at both corners with the shift paths included
step "repair timing"
repair_timing -setup -setup_margin $::tech(setup_margin,cts) -repair_tns 100
# Allow hold buffers up to 40% of the cells, and go on with what is left when that runs out, because a large skew
# between gated and free branches needs more than the default, and the later stages repair the rest
free_test_controls
if { [catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40} message] } {
  step "hold repair stopped: $message"
}
hold_test_controls
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# Report timing at both corners
step "reports"
report_stage_timing 5_cts
report_floorplan $work/reports/5_cts.txt

# Connect the supplies of the buffers that repair added
global_connect

ord::write_db $work/5_cts.odb
step "wrote $work/5_cts.odb"
