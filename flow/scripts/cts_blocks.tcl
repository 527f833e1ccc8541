# Hang each hardened block's clock pin on the level's tree, after the tree is built
# Sourced by the clock-tree stage of a level with blocks, which took their clock pins off the tree before building it.
#
# A block's registers should be clocked with the level's own, so its clock pin should arrive earlier than the
# level's registers' mean arrival by the block's internal latency (max_clock_tree_path in its Liberty view). A
# block can lie so far from the clock port that even the port's own net reaches its pin after that target, so each
# block is fed from the port, the level's own tree is delayed at its root by what the latest block needs, and a
# block that then arrives early gets buffers in series at its pin.

source [file join [file dirname [info script]] block_latency.tcl]

# Put a buffer between a pin and its net, at a place; returns the new net
proc buffer_before_pin { pin master name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set old [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $pin connect $net
  return $net
}

# Move every load of a net behind a new buffer fed from it, at a place; returns the new net
proc buffer_after_net { old master name x y } {
  set block [ord::get_db_block]
  set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  return $net
}

set leaf_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]

# Feed each block's pin from the clock port through one buffer beside the port and one beside the pin
set hung {}
set index 0
foreach {inst old_net} $block_clocks {
  set port_net [$block findNet $old_net]
  set port [lindex [$port_net getBTerms] 0]
  if { $port == "" } {
    error "clock net $old_net of block [$inst getName] has no port"
  }
  lassign [$port getFirstPinLocation] found port_x port_y
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set near [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_block_${index}_near]
  set far [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_block_${index}_far]
  $near setLocation $port_x $port_y
  $near setPlacementStatus PLACED
  $far setLocation [expr {int($x)}] [expr {int($y)}]
  $far setPlacementStatus PLACED
  set wire [odb::dbNet_create $block clknet_block_${index}_wire]
  set branch [odb::dbNet_create $block clknet_block_${index}]
  $wire setSigType CLOCK
  $branch setSigType CLOCK
  [$near findITerm A] connect $port_net
  [$near findITerm Y] connect $wire
  [$far findITerm A] connect $wire
  [$far findITerm Y] connect $branch
  [$inst findITerm clk] connect $branch
  lappend hung [list $inst $old_net [block_clock_latency [[$inst getMaster] getName]] $near $far $x $y]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Delay the level's own tree at its root by what the latest block needs
foreach clock_net [lsort -unique [lmap entry $hung {lindex $entry 1}]] {
  set mean [mean_clock_arrival $clock_net slow]
  set needed {}
  foreach entry $hung {
    lassign $entry inst old_net latency
    if { $old_net == $clock_net } {
      lappend needed [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $latency - $mean}]
    }
  }
  set delay [tcl::mathfunc::max {*}$needed]
  if { $delay <= $clock_balance_tolerance / 2.0 } {
    step [format "clock %s: the latest block needs %.1f ps more, the tree keeps its root" $clock_net $delay]
    continue
  }

  # Time one root buffer, then chain as many as the delay needs in front of every load but the blocks' feeds
  set port_net [$block findNet $clock_net]
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
  set loads [lmap iterm [$port_net getITerms] {
    expr {[$iterm isInputSignal] && ![string match clkbuf_block_*_near [[$iterm getInst] getName]] ? $iterm : [continue]}}]
  set root_net [odb::dbNet_create $block ${clock_net}_root_0]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  set first [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_root_0_$clock_net]
  $first setLocation $port_x $port_y
  $first setPlacementStatus PLACED
  [$first findITerm A] connect $port_net
  [$first findITerm Y] connect $root_net
  estimate_parasitics -placement
  set step_delay [expr {[get_property [get_pins [$first getName]/Y] arrival_max_rise]
                        - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
  set count [expr {max(1, int(round($delay / max($step_delay, 5.0))))}]
  set tail_net $root_net
  for { set step 1 } { $step < $count } { incr step } {
    set tail_net [buffer_after_net $tail_net $leaf_buffer clkbuf_root_${step}_$clock_net $port_x $port_y]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  step [format "clock %s: root delayed by %d buffers of %.1f ps for the latest block's %.1f ps, mean arrival %.1f to %.1f ps" \
    $clock_net $count $step_delay $delay $mean [mean_clock_arrival $clock_net slow]]
}

# Delay a block that still arrives early by buffers in series at its pin, timing each round's buffers
set step_delays [dict create]
for { set round 0 } { $round < 3 } { incr round } {
  set added 0
  foreach entry $hung {
    lassign $entry inst old_net latency near far x y
    set target [expr {[mean_clock_arrival $old_net slow] - $latency}]
    set pin [$inst findITerm clk]
    set actual [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if { $actual >= $target - $clock_balance_tolerance / 2.0 } {
      continue
    }
    set driver [[lindex [lmap iterm [[$pin getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set step_delay [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise]
                          - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    if { [string match *_delay_* [$driver getName]] } {
      dict set step_delays [$inst getName] $step_delay
    } elseif { [dict exists $step_delays [$inst getName]] } {
      set step_delay [dict get $step_delays [$inst getName]]
    } else {
      set step_delay [expr {$step_delay / 2.0}]
    }
    set count [expr {max(1, int(round(($target - $actual) / max($step_delay, 5.0))))}]
    for { set step 0 } { $step < $count } { incr step } {
      buffer_before_pin $pin $leaf_buffer [$far getName]_delay_${round}_$step $x $y
      incr added
    }
    step [format "block %s clocked at %.1f ps against %.1f ps: %d buffers added at its pin" \
      [$inst getName] $actual $target $count]
  }
  if { $added == 0 } {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

foreach entry $hung {
  lassign $entry inst old_net latency
  step [format "block %s clocked at %.1f ps against a target of %.1f ps" [$inst getName] \
    [get_property [get_pins [$inst getName]/clk] arrival_max_rise] [expr {[mean_clock_arrival $old_net slow] - $latency}]]
}
