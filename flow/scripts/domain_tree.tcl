# Clock tree by clock-gate domain

# The builder balances a gate's domain against the free registers only coarsely, so each domain gets a tree of its
# own below a gate placed at the centre of its registers, and the gates are fed from a trunk whose branches carry
# each domain's registers to one target arrival at both corners. Arrivals here are nominal (derates off).

source [file join [file dirname [info script]] clock_balance.tcl]

# Latest rising arrival at a pin at one corner (ps)
proc corner_arrival { iterm corner } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set latest -1.0
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { [lindex [$path tag] 1] == $corner } {
        set latest [expr {max($latest, [$path arrival] * 1e12)}]
      }
    }
    $iterator finish
  }
  return $latest
}

proc clock_input { inst } {
  foreach name {CLK A clk} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre_of { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

# Add a clock buffer at a point, driven from a net, and return the net it drives
proc add_clock_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Update timing and read each domain's mean register arrival and spread at both corners
proc measure_domains { } {
  global domain_roots domain_registers
  estimate_parasitics -placement
  sta::worst_slack -max
  set figures [dict create]
  foreach name [dict keys $domain_roots] {
    foreach corner {slow fast} {
      set arrivals [lmap iterm [dict get $domain_registers $name] {corner_arrival $iterm $corner}]
      dict set figures $name $corner mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set figures $name $corner span [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    }
  }
  return $figures
}

proc report_domains { figures title } {
  foreach corner {slow fast} {
    set means [lmap name [dict keys $figures] {dict get $figures $name $corner mean}]
    set bank_mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set worst 0.0
    foreach name [dict keys $figures] {
      set offset [expr {[dict get $figures $name $corner mean] - $bank_mean}]
      set worst [expr {max($worst, abs($offset))}]
      step [format "  %s %-5s %-36s mean %6.1f ps (%+5.1f), span %5.1f ps" $title $corner $name \
        [dict get $figures $name $corner mean] $offset [dict get $figures $name $corner span]]
    }
    step [format "%s %s: domain means within %.1f ps of their mean" $title $corner $worst]
  }
}

# Find or add the tap of the trunk that lies a number of buffers below its first tap
# The first entry of the list is the net from the root buffer at the port to the first tap.
proc trunk_tap { level } {
  global trunk_taps trunk_point
  while { [llength $trunk_taps] <= $level + 1 } {
    set above [lindex $trunk_taps end]
    set index [expr {[llength $trunk_taps] - 1}]
    lassign $trunk_point x y
    lappend trunk_taps [add_clock_buffer tap_$index $::tap_buffer [expr {$x + 1500 * $index}] $y $above]
  }
  return [lindex $trunk_taps [expr {$level + 1}]]
}

# Move a domain's branch buffer beyond its root, away from the trunk point, so that its branch carries more wire
proc set_branch_padding { name length } {
  global domain_roots domain_branches trunk_point
  set root [dict get $domain_roots $name]
  set branch [dict get $domain_branches $name]
  set core [[ord::get_db_block] getCoreArea]
  lassign [$root getLocation] root_x root_y
  lassign $trunk_point trunk_x trunk_y
  set distance [ord::microns_to_dbu $length]
  set away_x [expr {$root_x >= $trunk_x ? 1 : -1}]
  set away_y [expr {$root_y >= $trunk_y ? 1 : -1}]
  set candidates [list [list [expr {$root_x + $away_x * $distance}] $root_y] \
    [list $root_x [expr {$root_y + $away_y * $distance}]] [list $root_x [expr {$root_y - $away_y * $distance}]]]
  if { abs($root_y - $trunk_y) > abs($root_x - $trunk_x) } {
    set candidates [list [lindex $candidates 1] [lindex $candidates 0] \
      [list [expr {$root_x - $away_x * $distance}] $root_y]]
  }
  foreach point $candidates {
    lassign $point x y
    if { $x > [$core xMin] + 2000 && $x < [$core xMax] - 4000 && $y > [$core yMin] + 1000 && $y < [$core yMax] - 1000 } {
      $branch setLocation $x $y
      $branch setPlacementStatus PLACED
      return
    }
  }
}

# Padding that leaves the smaller error at the worse corner, for what a branch still needs at each corner
proc padding_for { need_slow need_fast } {
  global wire_slope
  set slope_slow [dict get $wire_slope slow]
  set slope_fast [dict get $wire_slope fast]
  set length [expr {max(0.0, ($need_slow + $need_fast) / ($slope_slow + $slope_fast))}]
  set error [expr {max(abs($need_slow - $slope_slow * $length), abs($need_fast - $slope_fast * $length))}]
  return [list $length $error]
}

# Correct the branches' padding from measured arrivals, a few rounds, and keep the best round's padding
# The target is the latest domain that padding cannot make earlier. Each round moves every branch by its error
# over the wire's slope, damped, because moving one branch shifts the load on its tap and with it the others.
proc balance_branches { title rounds } {
  global domain_padding wire_slope
  set best_worst 1e9
  for { set round 0 } { $round < $rounds } { incr round } {
    detailed_placement
    set figures [measure_domains]
    set target_slow 0.0
    set target_fast 0.0
    dict for {name corners} $figures {
      set length [dict get $domain_padding $name]
      set target_slow [expr {max($target_slow, [dict get $corners slow mean] - [dict get $wire_slope slow] * $length)}]
      set target_fast [expr {max($target_fast, [dict get $corners fast mean] - [dict get $wire_slope fast] * $length)}]
    }
    set worst 0.0
    dict for {name corners} $figures {
      set worst [expr {max($worst, abs($target_slow - [dict get $corners slow mean]),
        abs($target_fast - [dict get $corners fast mean]))}]
    }
    step [format "%s round %d: domains within %.1f ps of the target at SS and FF" $title $round $worst]
    if { $worst < $best_worst } {
      set best_worst $worst
      set best_padding $domain_padding
      set best_round $round
    }
    if { $worst < 1.5 || $round == $rounds - 1 } {
      break
    }
    set slope [expr {[dict get $wire_slope slow] + [dict get $wire_slope fast]}]
    dict for {name corners} $figures {
      set error [expr {$target_slow - [dict get $corners slow mean] + $target_fast - [dict get $corners fast mean]}]
      set old [dict get $domain_padding $name]
      set length [expr {max(0.0, $old + 0.7 * $error / $slope)}]
      if { abs($length - $old) > 1.0 } {
        dict set domain_padding $name $length
        set_branch_padding $name $length
      }
    }
  }

  # Go back to the best round's padding
  if { $best_round != $round } {
    dict for {name length} $best_padding {
      if { abs($length - [dict get $domain_padding $name]) > 0.01 } {
        set_branch_padding $name $length
      }
    }
    set domain_padding $best_padding
    detailed_placement
  }
  step [format "%s: best round %d, domains within %.1f ps of the target" $title $best_round $best_worst]
}

step "clock tree by clock-gate domain"
set tree_by_domain 1
set block [ord::get_db_block]
set clock_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]
set root_buffer [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx16f_}]
set tap_buffer $root_buffer

# Find the clock port, whose net feeds the clock gates and the free registers
foreach bterm [$block getBTerms] {
  if { [$bterm getNet] != "NULL" && [llength [get_clocks -quiet [$bterm getName]]] > 0 } {
    set clock_port $bterm
    break
  }
}
set clock_net [$clock_port getNet]

# Place each clock gate at the centre of its registers
set domain_roots [dict create]
set free_registers {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [$inst findITerm GCLK] == "NULL" } {
    lappend free_registers $iterm
    continue
  }
  lassign [centre_of [tree_register_pins [output_net $inst]]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set domain_roots [$inst getName] $inst
}
step "[dict size $domain_roots] clock gates placed at the centre of their registers"

# Hang the free registers on a buffer of their own, which stands where a gate would
lassign [centre_of $free_registers] x y
set free_net [add_clock_buffer ungated $clock_buffer $x $y $clock_net]
foreach iterm $free_registers {
  $iterm disconnect
  $iterm connect $free_net
}
dict set domain_roots ungated [$block findInst clkbuf_ungated]
step "[llength $free_registers] free registers on [$free_net getName]"

# Give each root a branch buffer beside it, so that its input edge stays the same whatever the trunk
set domain_branches [dict create]
set index 0
foreach name [dict keys $domain_roots] {
  set root [dict get $domain_roots $name]
  lassign [$root getLocation] x y
  set input [clock_input $root]
  set net [add_clock_buffer branch_$index $clock_buffer [expr {$x - 1500}] $y $clock_net]
  $input disconnect
  $input connect $net
  dict set domain_branches $name [$block findInst clkbuf_branch_$index]
  incr index
}
detailed_placement

# Build each domain's tree and the free registers' tree
# Sink clustering gave a domain spread over the bank two leaf-level nets of 14 leaves each (34 ps within it),
# so each domain gets the builder's H-tree over its registers instead.
set domain_nets [lmap root [dict values $domain_roots] {[output_net $root] getName}]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $root_buffer -repair_clock_nets -apply_ndr none \
  -clk_nets [join $domain_nets " "]
detailed_placement -max_displacement {150 100}

# Time the trees nominally with propagated clocks
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Collect each domain's registers through its tree
set domain_registers [dict create]
dict for {name root} $domain_roots {
  dict set domain_registers $name [tree_register_pins [output_net $root]]
}

# Hang each SRAM on a buffer of its own, fed from the net above the nearest leaf of the free tree
# An SRAM clock pin is 25 fF, which slows a leaf's edge at its registers past the slew limit, so it gets a sibling
# of that leaf. Its arrival is chosen after the trunk (below).
set free_leaves {}
foreach iterm [dict get $domain_registers ungated] {
  set driver [[driver_of [$iterm getNet]] getInst]
  if { [lsearch -exact $free_leaves $driver] < 0 } {
    lappend free_leaves $driver
  }
}
set index 0
foreach {inst old_net} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 1e12
  foreach leaf $free_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $leaf
    }
  }
  set parent [[$best findITerm A] getNet]
  # Start beside the driver of that net, so that the tree net carries no long stub to the pin, and drive the pin
  # from a second buffer beside it: one buffer driving the wire and the 25 fF pin gave the pin a 218 ps edge at SS
  lassign [[[driver_of $parent] getInst] getLocation] start_x start_y
  set start [add_clock_buffer sram_${index}_start $clock_buffer $start_x $start_y $parent]
  set leaf [add_clock_buffer sram_$index $clock_buffer $x $y $start]
  $pin connect $leaf
  step [format "SRAM %s on its own buffer from %s, beside leaf %s (%.1f um from the pin)" [$inst getName] \
    [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# Find the trunk point at the centre of the domains' roots
set trunk_point [centre_of [lmap branch [dict values $domain_branches] {clock_input $branch}]]
step [format "trunk point at %.1f, %.1f um" {*}[lmap value $trunk_point {ord::dbu_to_microns $value}]]

# Drive the trunk from a root buffer beside the clock port
set core [$block getCoreArea]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [expr {min(max($port_x, [$core xMin] + 2000), [$core xMax] - 4000)}]
set port_y [expr {min(max($port_y, [$core yMin] + 1000), [$core yMax] - 1000)}]
foreach branch [dict values $domain_branches] {
  [clock_input $branch] disconnect
}
set trunk_taps [list [add_clock_buffer trunk $root_buffer $port_x $port_y $clock_net]]

# Add the taps, and a feeder for each domain on the first tap
set max_level 4
trunk_tap $max_level
set domain_feeders [dict create]
set domain_levels [dict create]
set domain_padding [dict create]
set index 0
dict for {name branch} $domain_branches {
  lassign $trunk_point x y
  set net [add_clock_buffer feed_$index $clock_buffer $x [expr {$y + 1080}] [trunk_tap 0]]
  [clock_input $branch] connect $net
  dict set domain_feeders $name [$block findInst clkbuf_feed_$index]
  dict set domain_levels $name 0
  dict set domain_padding $name 0.0
  incr index
}
detailed_placement
set figures [measure_domains]
report_domains $figures "first tap"

# Measure what each tap adds at both corners
set tap_delay [dict create slow {0.0} fast {0.0}]
for { set tap_level 1 } { $tap_level <= $max_level } { incr tap_level } {
  set above [$block findInst clkbuf_tap_[expr {$tap_level - 1}]]
  set below [$block findInst clkbuf_tap_$tap_level]
  foreach corner {slow fast} {
    set step_delay [expr {[corner_arrival [$below findITerm A] $corner] - [corner_arrival [$above findITerm A] $corner]}]
    dict lappend tap_delay $corner [expr {[lindex [dict get $tap_delay $corner] end] + $step_delay}]
  }
}
step "taps add [join [lmap value [dict get $tap_delay slow] {format %.1f $value}] {, }] ps at SS and\
  [join [lmap value [dict get $tap_delay fast] {format %.1f $value}] {, }] ps at FF"

# Choose each domain's tap and padding wire so that it meets the latest domain at both corners
# A tap adds cell delay, which scales with the corner, and padding adds wire, which scales less, so the pair is
# chosen to leave the smaller error at the worse corner.
set wire_slope [dict create slow 0.6 fast 0.45]
set reference ""
dict for {name corners} $figures {
  if { $reference == "" || [dict get $corners slow mean] > [dict get $figures $reference slow mean] } {
    set reference $name
  }
}
step "reference domain $reference"
dict for {name corners} $figures {
  set best_error 1e9
  for { set tap_level 0 } { $tap_level <= $max_level } { incr tap_level } {
    set need_slow [expr {[dict get $figures $reference slow mean] - [dict get $corners slow mean] - [lindex [dict get $tap_delay slow] $tap_level]}]
    set need_fast [expr {[dict get $figures $reference fast mean] - [dict get $corners fast mean] - [lindex [dict get $tap_delay fast] $tap_level]}]
    lassign [padding_for $need_slow $need_fast] length error
    if { $error < $best_error - 0.5 } {
      set best_error $error
      dict set domain_levels $name $tap_level
      dict set domain_padding $name $length
    }
  }
  set feeder [dict get $domain_feeders $name]
  [$feeder findITerm A] disconnect
  [$feeder findITerm A] connect [trunk_tap [dict get $domain_levels $name]]
  set_branch_padding $name [dict get $domain_padding $name]
  step [format "  domain %-36s tap %d, padding %5.1f um, expected error %4.1f ps" $name \
    [dict get $domain_levels $name] [dict get $domain_padding $name] $best_error]
}

# Remove the taps below the deepest one in use
set deepest [tcl::mathfunc::max {*}[dict values $domain_levels]]
for { set tap_level $max_level } { $tap_level > $deepest } { incr tap_level -1 } {
  set inst [$block findInst clkbuf_tap_$tap_level]
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set trunk_taps [lrange $trunk_taps 0 [expr {$deepest + 1}]]

balance_branches trunk 8

# Move each SRAM's clock to its chosen arrival, given in the level's settings against the registers' mean
# The SRAM's buffer is fed from the tree net of the free registers whose arrival, with the buffer and its wire to
# the pin as measured on its first net, lands nearest the target, and stands beside that net's driver.
set free_nets {}
set stack [list $free_net]
while { [llength $stack] > 0 } {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match clkbuf_* [$inst getName]] && ![string match clkbuf_sram_* [$inst getName]] } {
      set below [output_net $inst]
      lappend free_nets $below
      lappend stack $below
    }
  }
}
set registers [concat {*}[dict values $domain_registers]]
set index 0
foreach {inst old_net} $sram_clocks {
  set total 0.0
  foreach iterm $registers {
    set total [expr {$total + [corner_arrival $iterm slow]}]
  }
  set target [expr {$total / [llength $registers]}]
  if { [info exists sram_clock_offset] && [dict exists $sram_clock_offset [$inst getName]] } {
    set target [expr {$target + [dict get $sram_clock_offset [$inst getName]]}]
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [$block findInst clkbuf_sram_${index}_start]
  set input [$buffer findITerm A]
  set parent_driver [driver_of [$input getNet]]
  lassign [[$parent_driver getInst] getLocation] x y
  set overhead [expr {[corner_arrival $pin slow] - [corner_arrival $parent_driver slow]}]
  set old_distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  set best NULL
  set best_error 1e9
  foreach net $free_nets {
    set driver [driver_of $net]
    lassign [[$driver getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set estimate [expr {[corner_arrival $driver slow] + $overhead + 0.5 * ($distance - $old_distance)}]
    if { abs($estimate - $target) < $best_error } {
      set best_error [expr {abs($estimate - $target)}]
      set best $net
      set best_location [list $x $y]
    }
  }
  $input disconnect
  $input connect $best
  $buffer setLocation {*}$best_location
  $buffer setPlacementStatus PLACED
  step [format "SRAM %s aimed at %.1f ps at SS, fed from %s (estimate off by %.1f ps)" [$inst getName] $target \
    [$best getName] $best_error]
  incr index
}
global_connect
balance_branches "after the SRAMs" 6
global_connect
detailed_placement -max_displacement {150 100}
set figures [measure_domains]
report_domains $figures "domain tree"
foreach {inst old_net} $sram_clocks {
  set pin [$inst findITerm clk]
  step [format "SRAM %s clock at %.1f ps at SS, %.1f ps at FF" [$inst getName] [corner_arrival $pin slow] [corner_arrival $pin fast]]
}
