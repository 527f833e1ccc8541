# Clock tree on an equal-stage trunk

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

# Build the clock's trunk from the floorplan and the local trees below its taps and clock gates
source [file join [file dirname [info script]] trunk3.tcl]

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

# Apply the level's own tree settings
# The level's own tree settings delay early port leaves, which would undo the input-port taps' lead: report only
source [file join flow scripts port_clock.tcl]
lassign [port_register_spread clk slow 50.0] worst worst_pin over count mean
step [format "port registers of clk: worst %+.1f ps from the mean of %.1f ps at %s, %d of %d more than 50 ps" \
  $worst $mean $worst_pin $over $count]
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

ord::write_db $work/5_cts_trunk3.odb
step "wrote $work/5_cts_trunk3.odb"
