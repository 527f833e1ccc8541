# Hang each hardened block's clock pin on the top's tree, after the tree is built
# Sourced by the clock-tree stage of a level with blocks, which took their clock pins off the tree before building it.

# The tree nets of a clock, with the clock port's own net, ordered by how near their arrival with two buffers and
# the wire to a pin lands to a target; each entry is the net, the place of its driver and the estimate
proc rank_block_nets { old_net x y target } {
  set block [ord::get_db_block]
  set ranked {}
  foreach net [$block getNets] {
    if { [$net getName] == $old_net && [llength [$net getBTerms]] > 0 } {
      set port [lindex [$net getBTerms] 0]
      lassign [$port getFirstPinLocation] found dx dy
      set load [lindex [$net getITerms] 0]
      set arrival [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
    } elseif { [regexp {^clknet_(?:leaf_[0-9]+|[0-9]+(?:_[0-9]+)*)_(.+)$} [$net getName] -> root]
               && $root in [list $old_net ${old_net}_regs] } {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      lassign [[$driver getInst] getLocation] dx dy
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    } else {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    set estimate [expr {$arrival + 50.0 + 0.35 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net $dx $dy $estimate]
  }
  if { [llength $ranked] == 0 } {
    error "no net of the tree of $old_net for a block pin at $x $y"
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lrange $entry 1 end}]
}

# Hang each hardened block that much earlier than the registers' mean arrival as its Liberty gives its internal
# latency (max_clock_tree_path), so that its registers and the top's are clocked together
if { [llength $block_clocks] > 0 } {
  set mean [mean_clock_arrival clk slow]
  set leaf_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]
  set index 0
  set hung {}
  foreach {inst old_net} $block_clocks {
    set master [[$inst getMaster] getName]
    set stream [open $build/$master/${master}_slow.lib]
    set liberty [read $stream]
    close $stream
    if { ![regexp -start [string first {pin("clk")} $liberty] \
           {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $liberty -> latency] } {
      error "the view of $master gives no clock latency"
    }
    set target [expr {$mean - $latency}]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lassign [lindex [rank_block_nets $old_net $x $y $target] 0] best dx dy estimate

    # Drive the block's pin through one buffer beside the tree net's driver and one beside the pin
    set near [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_block_${index}_near]
    set far [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clkbuf_block_${index}_far]
    $near setLocation $dx $dy
    $near setPlacementStatus PLACED
    $far setLocation [expr {int($x)}] [expr {int($y)}]
    $far setPlacementStatus PLACED
    set wire [odb::dbNet_create $block clknet_block_${index}_wire]
    set branch [odb::dbNet_create $block clknet_block_${index}]
    $wire setSigType CLOCK
    $branch setSigType CLOCK
    [$near findITerm A] connect $best
    [$near findITerm Y] connect $wire
    [$far findITerm A] connect $wire
    [$far findITerm Y] connect $branch
    [$inst findITerm clk] connect $branch
    lappend hung [list $inst $old_net $target $estimate $near $x $y]
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Where the estimate missed the target by more than half the tolerance, try the next nets of the ranking and
  # keep the one whose measured arrival lands nearest
  # At the first pass the estimate of the wire from the clock port left the north banks 76 ps late.
  foreach entry $hung {
    lassign $entry inst old_net target estimate near x y
    set pin [get_pins [$inst getName]/clk]
    set actual [get_property $pin arrival_max_rise]
    if { abs($actual - $target) <= $clock_balance_tolerance / 2.0 } {
      continue
    }
    set first $actual
    set kept [list [[[$near findITerm A] getNet] getName] {*}[$near getLocation]]
    set kept_error [expr {abs($actual - $target)}]
    foreach candidate [lrange [rank_block_nets $old_net $x $y $target] 1 8] {
      lassign $candidate net dx dy
      [$near findITerm A] disconnect
      [$near findITerm A] connect $net
      $near setLocation $dx $dy
      estimate_parasitics -placement
      set actual [get_property $pin arrival_max_rise]
      if { abs($actual - $target) < $kept_error } {
        set kept_error [expr {abs($actual - $target)}]
        set kept [list [$net getName] $dx $dy]
      }
    }
    lassign $kept name dx dy
    [$near findITerm A] disconnect
    [$near findITerm A] connect [$block findNet $name]
    $near setLocation $dx $dy
    $near setPlacementStatus PLACED
    step [format "block %s clocked at %.1f ps against %.1f ps: hung on %s instead, now %.1f ps from it" \
      [$inst getName] $first $target $name $kept_error]
  }
  detailed_placement
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry inst old_net target
    step [format "block %s clocked at %.1f ps against a target of %.1f ps" [$inst getName] \
      [get_property [get_pins [$inst getName]/clk] arrival_max_rise] $target]
  }
}
