# Designed clock trunk with equal stages, for a level that places hardened blocks
#
# Sourced by the tree stage where the level's own trunk settings (flow/LEVEL/trunk.tcl) exist, after the SRAMs' and
# the blocks' clock pins have been taken off the tree. The settings name:
#   trunk_clock          the clock net whose registers, clock gates and blocks the trunk feeds
#   trunk_local_clocks   further clock nets that get a local tree of the builder only
#   trunk_unled_ports    patterns of input ports whose registers stay at the mean (scan, test and reset inputs)
#   trunk_port_lead      how far ahead of the registers' mean the input-port registers' taps aim at FF (ps)
#   trunk_stages         the stages of one cell from the root to each tap
# The trunk's buffers are named clkbuf_trunk_*, the input-port registers' taps clkbuf_trunk_tap_REGION_port_*.

source [file join [file dirname [info script]] block_latency.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set trunk_master [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx16f_}]
set leaf_master [lsearch -inline -regexp $::tech(clock_buffers) {^BUFx12_}]
set clock_net [$block findNet $trunk_clock]
if { $clock_net == "NULL" } {
  error "no clock net $trunk_clock for the trunk"
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Place a buffer fed from a net, driving a new net; returns the instance
proc place_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_trunk_$name]
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc refresh_timing { } {
  global_connect
  detailed_placement -max_displacement {150 100}
  estimate_parasitics -placement
}

# Late rising clock arrival of a pin at one corner (ps)
proc arrival_at { pin_name corner } {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock found edge
    if { $found == $corner && $edge == "rise" } {
      return [sta::time_sta_ui $time]
    }
  }
  error "no clock arrival at $pin_name at the $corner corner"
}

proc output_arrival { inst corner } {
  return [arrival_at [$inst getName]/Y $corner]
}

# Arrivals of every register of the trunk's clock at both corners (ps), by the database's clock pin name
proc register_arrivals { } {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $::trunk_clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [pin_name [sta::sta_to_db_pin $pin]] [dict map {corner time} $corners {sta::time_sta_ui $time}]
  }
  return $arrivals
}

# Mean over the named registers that the timer clocks; latches and registers it leaves out are skipped
proc group_mean { arrivals names corner } {
  return [mean [lmap name $names {expr {[dict exists $arrivals $name] ? [dict get $arrivals $name $corner] : [continue]}}]]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Macro outlines with a halo, which no trunk buffer may stand on
set die [$block getDieArea]
set core [$block getCoreArea]
set keep_out {}
foreach inst [instances_of_class BLOCK] {
  set box [$inst getBBox]
  lappend keep_out [list [expr {[microns [$box xMin]] - 2.0}] [expr {[microns [$box yMin]] - 2.0}] \
    [expr {[microns [$box xMax]] + 2.0}] [expr {[microns [$box yMax]] + 2.0}]]
}
proc is_free { x y } {
  set core [[ord::get_db_block] getCoreArea]
  if { $x < [microns [$core xMin]] + 1.0 || $x > [microns [$core xMax]] - 3.0
       || $y < [microns [$core yMin]] + 1.0 || $y > [microns [$core yMax]] - 1.0 } {
    return 0
  }
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 0
    }
  }
  return 1
}

# The free place nearest a point, searched on rings of 0.5 um
proc nearest_free { point } {
  lassign $point x y
  for { set ring 0 } { $ring < 400 } { incr ring } {
    set r [expr {0.5 * $ring}]
    for { set k 0 } { $k <= 4 * max($ring, 1) } { incr k } {
      set t [expr {$k / double(max($ring, 1))}]
      set quadrant [expr {int($t) % 4}]
      set f [expr {$t - int($t)}]
      switch $quadrant {
        0 { set u [expr {$r * (1 - $f)}] ; set v [expr {$r * $f}] }
        1 { set u [expr {-$r * $f}] ; set v [expr {$r * (1 - $f)}] }
        2 { set u [expr {-$r * (1 - $f)}] ; set v [expr {-$r * $f}] }
        3 { set u [expr {$r * $f}] ; set v [expr {-$r * (1 - $f)}] }
      }
      if { [is_free [expr {$x + $u}] [expr {$y + $v}]] } {
        return [list [expr {$x + $u}] [expr {$y + $v}]]
      }
    }
  }
  error "no free place near $point"
}

# Points of a chain from a start to an end, every segment of the given length, or {} where none was found
# The chain keeps its distance to the end while it has length to spare (heading takes 0 to 1 of a segment off it
# at each step), then heads for the end, so that a short branch gets the wire of a long one. Each step takes the
# point on the diamond of its length whose distance to the end is nearest the wanted one, off the macros, turning
# as little as it can from the given first direction.
proc chain_try { start end segments length heading dx dy } {
  lassign $end x1 y1
  set points [list $start]
  lassign $start x y
  for { set left $segments } { $left > 1 } { incr left -1 } {
    set remaining [expr {abs($x - $x1) + abs($y - $y1)}]
    set wanted [expr {min(max(0.0, $remaining - $heading * $length), ($left - 1) * $length)}]
    set best {}
    set best_score 1e12
    for { set k 0 } { $k < 720 } { incr k } {
      set t [expr {$k / 180.0}]
      set quadrant [expr {int($t)}]
      set f [expr {$t - $quadrant}]
      switch $quadrant {
        0 { set u [expr {$length * (1 - $f)}] ; set v [expr {$length * $f}] }
        1 { set u [expr {-$length * $f}] ; set v [expr {$length * (1 - $f)}] }
        2 { set u [expr {-$length * (1 - $f)}] ; set v [expr {-$length * $f}] }
        3 { set u [expr {$length * $f}] ; set v [expr {-$length * (1 - $f)}] }
      }
      set qx [expr {$x + $u}]
      set qy [expr {$y + $v}]
      if { ![is_free $qx $qy] } {
        continue
      }
      set error [expr {abs(abs($qx - $x1) + abs($qy - $y1) - $wanted)}]
      set turn [expr {1.0 - ($u * $dx + $v * $dy) / ($length * hypot($dx, $dy))}]
      set score [expr {($error > 0.5 ? $error : 0.0) * 10.0 + $turn}]
      if { $score < $best_score } {
        set best_score $score
        set best [list $qx $qy]
        set best_step [list $u $v]
      }
    }
    if { $best == {} } {
      return {}
    }
    lassign $best x y
    lassign $best_step dx dy
    lappend points $best
  }
  lappend points $end
  return $points
}

# The best of several tries, by the largest miss of a segment's length
proc chain_points { start end segments length } {
  set best {}
  set best_miss 1e12
  foreach heading {0.0 0.5 1.0} {
    for { set k 0 } { $k < 8 } { incr k } {
      set angle [expr {$k * 0.7853981634}]
      set points [chain_try $start $end $segments $length $heading [expr {cos($angle)}] [expr {sin($angle)}]]
      if { $points == {} } {
        continue
      }
      set miss 0.0
      foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set miss [expr {max($miss, abs([distance $a $b] - $length))}]
      }
      if { $miss < $best_miss } {
        set best_miss $miss
        set best $points
      }
      if { $miss < 1.0 } {
        return $best
      }
    }
  }
  if { $best == {} } {
    error "no free path for a trunk chain from $start to $end"
  }
  return $best
}

# Move a chain's inner buffers onto a path of the given length
proc lay_chain { buffers length } {
  set start [location [lindex $buffers 0]]
  set end [location [lindex $buffers end]]
  set segments [expr {[llength $buffers] - 1}]
  set points [chain_points $start $end $segments [expr {$length / $segments}]]
  foreach inst [lrange $buffers 1 end-1] point [lrange $points 1 end-1] {
    $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
    $inst setPlacementStatus PLACED
  }
}

# Build a chain of trunk buffers from a net at a start to an end; returns the buffers
proc build_chain { name input start end count length master } {
  set points [chain_points $start $end [expr {$count - 1}] [expr {$length / ($count - 1)}]]
  set buffers {}
  set net $input
  set index 1
  foreach point $points {
    set inst [place_buffer ${name}_$index $master {*}$point $net]
    set net [output_net $inst]
    lappend buffers $inst
    incr index
  }
  return $buffers
}

# Split points {item x y} into count groups around their centres, starting from bands in y
proc split_points { points count } {
  set sorted [lsort -real -index 2 $points]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set centres {}
  for { set g 0 } { $g < $count } { incr g } {
    set band [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    lappend centres [list [mean [lmap p $band {lindex $p 1}]] [mean [lmap p $band {lindex $p 2}]]]
  }
  for { set pass 0 } { $pass < 10 } { incr pass } {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance 1e12
      for { set g 0 } { $g < $count } { incr g } {
        lassign [lindex $centres $g] cx cy
        set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if { $d < $best_distance } {
          set best_distance $d
          set best $g
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres [lmap group $groups {
      list [mean [lmap p $group {lindex $p 1}]] [mean [lmap p $group {lindex $p 2}]]}]
  }
  return [list $groups $centres]
}

# Find the floorplan's regions from the banks, and the root at the die centre
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set bank_left {}
set bank_right {}
foreach {inst old_net} $block_clocks {
  set box [$inst getBBox]
  lappend bank_left [microns [$box xMin]]
  lappend bank_right [microns [$box xMax]]
}
set west_edge [tcl::mathfunc::min {*}$bank_left]
set east_edge [tcl::mathfunc::max {*}$bank_right]
step [format "clock trunk: root at %.1f, %.1f um, west region to %.1f um, east region from %.1f um" \
  $centre_x $centre_y $west_edge $east_edge]

# Registers that functional input ports reach, where no such port also reaches a register at an output
# The input budgets' minimum of 0 counts from the clock's mean, so such a register needs its input path to cover
# its own clock's lateness, the derates' spread and the hold margin; at a late register hold repair fills a tight
# input budget with buffers (the link inputs in the second trunk trial at the top). These registers get taps of
# their own, aimed a lead ahead of the mean. Hold repair buffers a port's net once for all its loads, so a port
# that also reaches a register at an output, which stays at the mean for the output budgets, gains nothing from a
# lead and loses setup on every led register (link_tx_ready in the first run of the third trunk trial at the top:
# -97.2 ps). Such ports' registers, and the level's unled ports (scan, test and reset inputs), are left out. Names
# are the database's, whose escapes differ from the timer's.
proc input_port_registers { } {
  set at_outputs [dict create]
  set ports [lmap port [get_ports *] {expr {[get_property $port direction] == "output" ? $port : [continue]}}]
  foreach pin [get_fanin -to $ports -flat -startpoints_only] {
    if { ![$pin is_top_level_port] } {
      dict set at_outputs [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
  set found [dict create]
  set left_out {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [get_property $port direction] != "input" || [sta::is_clock_src [sta::get_port_pin $port]]
         || [lsearch -exact [lmap pattern $::trunk_unled_ports {string match $pattern $name}] 1] >= 0 } {
      continue
    }
    set names {}
    set shared 0
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [[[sta::sta_to_db_pin $pin] getInst] getName]
      if { [dict exists $at_outputs $inst] } {
        set shared 1
        break
      }
      lappend names $inst
    }
    if { $shared } {
      lappend left_out $name
      continue
    }
    foreach inst $names {
      dict set found $inst 1
    }
  }
  step "input ports that also reach output registers, left at the mean: [llength $left_out] ([lrange $left_out 0 7])"
  # A register that a left-out port reaches stays at the mean too
  foreach name $left_out {
    foreach pin [get_fanout -from [get_ports $name] -flat -endpoints_only] {
      if { ![$pin is_top_level_port] } {
        dict unset found [[[sta::sta_to_db_pin $pin] getInst] getName]
      }
    }
  }
  return $found
}
set input_registers [input_port_registers]
set port_lead $trunk_port_lead
step [format "%d input-port registers, aimed %.1f ps ahead of the mean at FF" [dict size $input_registers] $port_lead]

# Sort the clock's own registers into the west region, the hub and the east region, and collect its clock gates
set gates {}
foreach region {west hub east} {
  set region_points($region) {}
  set port_points($region) {}
}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [$inst findITerm GCLK] != "NULL" } {
    lappend gates $inst
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set region [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "hub")}]
  if { [dict exists $input_registers [$inst getName]] } {
    lappend port_points($region) [list $iterm $x $y]
  } else {
    lappend region_points($region) [list $iterm $x $y]
  }
}


# Split each region into taps of about 300 registers, so that the local trees below them have one depth
set taps {}
foreach region {west hub east} {
  set count [expr {max(1, int(round([llength $region_points($region)] / 300.0)))}]
  lassign [split_points $region_points($region) $count] groups centres
  foreach group $groups centre $centres {
    lappend taps [list tap_${region}_[llength $taps] [nearest_free $centre] [lmap p $group {lindex $p 0}]]
  }
  if { [llength $port_points($region)] > 0 } {
    set count [expr {max(1, int(round([llength $port_points($region)] / 300.0)))}]
    lassign [split_points $port_points($region) $count] groups centres
    foreach group $groups centre $centres {
      lappend taps [list tap_${region}_port_[llength $taps] [nearest_free $centre] [lmap p $group {lindex $p 0}]]
    }
  }
}

# Move each clock gate that stands far from the centre of its registers to that centre
# The centre is that of the registers' bounding box, not their mean: a crossbar queue's registers lie in two groups
# 170 um apart, and from their mean, which the larger group pulls its way, the smaller group arrived up to 98 ps
# after the clock's mean.
set gate_centres [dict create]
foreach gate $gates {
  set xs {}
  set ys {}
  set names {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs [microns $x]
      lappend ys [microns $y]
      lappend names [pin_name $iterm]
    }
  }
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  dict set gate_centres [$gate getName] $names
  set away [distance $centre [location $gate]]
  if { $away > 30.0 } {
    set place [nearest_free $centre]
    $gate setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
    $gate setPlacementStatus PLACED
    step [format "gate %s moved %.1f um to its registers' centre, at %.1f, %.1f um" [$gate getName] $away {*}$place]
  }
}

# Give a gate whose registers lie in two groups far apart an arm of equal length to each group
# Below the gate, a buffer beside it drives two arms of two buffers each, and the builder makes a tree below each
# arm's end. Left to the builder, one tree over both groups reached the far group of a crossbar queue up to 104 ps
# after the clock's mean, since its buffers over the bank between them were legalized away.
set arm_nets {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm [microns $x] [microns $y]]
    }
  }
  lassign [split_points [lsort -real -index 1 $points] 2] parts centres
  if { [llength [lindex $parts 1]] == 0 || [distance {*}$centres] < 100.0 } {
    continue
  }
  set name [string map {/ _ \\ {} [ {} ] {} . _} [$gate getName]]
  set stem [place_buffer ${name}_stem $trunk_master {*}[nearest_free [location $gate]] $gated]
  foreach part $parts centre $centres side {a b} {
    set end [nearest_free $centre]
    set middle [nearest_free [list [expr {([lindex [location $gate] 0] + [lindex $end 0]) / 2.0}] \
      [expr {([lindex [location $gate] 1] + [lindex $end 1]) / 2.0}]]]
    set arm [place_buffer ${name}_${side}_1 $trunk_master {*}$middle [output_net $stem]]
    set arm [place_buffer ${name}_${side}_2 $trunk_master {*}$end [output_net $arm]]
    foreach point $part {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect [output_net $arm]
    }
    lappend arm_nets [[output_net $arm] getName]
  }
  step [format "gate %s: arms to %d and %d registers at %.1f, %.1f and %.1f, %.1f um" [$gate getName] \
    [llength [lindex $parts 0]] [llength [lindex $parts 1]] {*}[lindex $centres 0] {*}[lindex $centres 1]]
}

# Group the gates that stand within 15 um of a group's first gate; each group gets a chain of its own
set groups {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set found -1
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    if { [distance [location [lindex $groups $index 0]] [location $gate]] <= 15.0 } {
      set found $index
      break
    }
  }
  if { $found < 0 } {
    lappend groups [list $gate]
  } else {
    lset groups $found [concat [lindex $groups $found] [list $gate]]
  }
}

# Give every branch the same stages of one cell and the same wire a stage, set by the farthest branch
# A gated branch counts its clock gate as its last stage, so its chain has one buffer less.
set root_point [list $centre_x $centre_y]
set stage_length 0.0
foreach tap $taps {
  set stage_length [expr {max($stage_length, [distance $root_point [lindex $tap 1]] / ($trunk_stages - 1))}]
}
# A gate with arms has three buffers below it, so its chain has three buffers less.
proc arm_stages { gate } {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [string match clkbuf_trunk_*_stem [[$iterm getInst] getName]] } {
      return 3
    }
  }
  return 0
}
set group_ends {}
set group_counts {}
foreach group $groups {
  set point [nearest_free [list [mean [lmap gate $group {lindex [location $gate] 0}]] \
    [mean [lmap gate $group {expr {[lindex [location $gate] 1] + 1.0}}]]]]
  lappend group_ends $point
  set count [expr {$trunk_stages - 1 - [arm_stages [lindex $group 0]]}]
  lappend group_counts $count
  if { $count == $trunk_stages - 1 } {
    set stage_length [expr {max($stage_length, [distance $root_point $point] / ($count - 1))}]
  }
}
set stage_length [expr {$stage_length + 0.5}]
step [format "%d register taps and %d gate groups, %d stages of %s, %.1f um a stage" [llength $taps] \
  [llength $groups] $trunk_stages $trunk_master $stage_length]

# Buffer the clock port beside its pin, and place the root at the die centre
# The banks' chains start beside the root from the port buffer's net, one stage ahead of the registers' chains. Hung
# on the port's own net, whose driver is the constraints' BUFx4, their loads moved every register by 24 ps.
set port_place [nearest_free [lmap value [lrange [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] 1 2] \
  {expr {[microns $value] + 0.0}}]]
set port_buffer [place_buffer port $trunk_master {*}$port_place $clock_net]
set feed_net [output_net $port_buffer]
set root [place_buffer root $trunk_master $centre_x $centre_y $feed_net]
set root_net [output_net $root]

# Lead a chain from the root to each tap and hang the tap's registers on its last buffer
# branches: name -> {buffers, register pin names}
set branches [dict create]
foreach tap $taps {
  lassign $tap name centre iterms
  set buffers [build_chain $name $root_net $root_point $centre $trunk_stages \
    [expr {($trunk_stages - 1) * $stage_length}] $trunk_master]
  set tap_net [output_net [lindex $buffers end]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set branches $name [list $buffers [lmap iterm $iterms {pin_name $iterm}]]
  step [format "%s at %.1f, %.1f um: %d registers" $name {*}$centre [llength $iterms]]
}

# Lead a chain one buffer shorter (four with arms) to each gate group, and hang its gates on the chain's last net
set index 0
foreach group $groups end $group_ends count $group_counts {
  set name gates_$index
  set buffers [build_chain $name $root_net $root_point $end $count \
    [expr {max([distance $root_point $end] + 1.0, ($count - 1) * $stage_length)}] $trunk_master]
  set names {}
  foreach gate $group {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect [output_net [lindex $buffers end]]
    set names [concat $names [dict get $gate_centres [$gate getName]]]
  }
  dict set branches $name [list $buffers $names]
  step [format "%s at %.1f, %.1f um: %d gates, %d registers, first %s" $name {*}$end [llength $group] \
    [llength $names] [[lindex $group 0] getName]]
  incr index
}
# Feed each bank's clock pin through a chain of its own from the port buffer's net beside the root
# A bank's pin should arrive earlier than the top registers' mean by the late end of its view's latency window,
# because paths out of the banks are the top's worst and a later bank clock costs them. Fed from the root, the
# shortest chain of two buffers reached the pins 18 ps after that, so the chains start beside the root as its
# siblings. They are placed before the registers' branches are balanced, since their first buffers load the net
# that feeds the root. Their count of buffers and their wire are set once the registers' mean is known.
set bank_chains [dict create]
foreach {inst old_net} $block_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set end [nearest_free [list [microns $x] [microns $y]]]
  set length [expr {max([distance $root_point $end] + 1.0, 2 * $stage_length)}]
  set buffers [build_chain bank_[$inst getName] $feed_net $root_point $end 3 $length $trunk_master]
  $pin connect [output_net [lindex $buffers end]]
  dict set bank_chains [$inst getName] $buffers
}
refresh_timing

# Check the trunk's balance at both corners before the local trees, with derates off
# A tap's input and a gate's clock pin end the same count of stages; gates with arms are left out of the spread.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement
sta::worst_slack_cmd max
proc branch_end_pin { name } {
  lassign [dict get $::branches $name] buffers
  set last [lindex $buffers end]
  if { [string match gates_* $name] } {
    foreach iterm [[output_net $last] getITerms] {
      if { [$iterm isInputSignal] } {
        return [pin_name $iterm]
      }
    }
  }
  return [$last getName]/A
}
foreach corner {slow fast} {
  set ends {}
  dict for {name entry} $branches {
    if { [llength [lindex $entry 0]] >= $trunk_stages - 1 } {
      lappend ends [arrival_at [branch_end_pin $name] $corner]
    }
  }
  step [format "trunk at %s: root output %.1f ps, branch ends %.1f to %.1f ps (spread %.1f ps), %.1f ps a stage" \
    $corner [output_arrival $root $corner] [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] \
    [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}] \
    [expr {([mean $ends] - [output_arrival $root $corner]) / ($trunk_stages - 1)}]]
  set stage_delay($corner) [expr {([mean $ends] - [output_arrival $root $corner]) / ($trunk_stages - 1)}]
}
dict for {name entry} $branches {
  step [format "%s end: %.1f ps at SS, %.1f ps at FF" $name [arrival_at [branch_end_pin $name] slow] \
    [arrival_at [branch_end_pin $name] fast]]
}

# Build the local trees below the taps, the clock gates and the local clocks
# The gates are held firm while the builder runs, because it clones a gate whose registers lie far apart and a
# copied gate would need equivalence and scan checks of its own.
set tree_nets {}
dict for {name entry} $branches {
  if { [string match tap_* $name] } {
    lappend tree_nets [[output_net [lindex $entry 0 end]] getName]
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if { [lsearch -glob [lmap iterm [$gated getITerms] {[$iterm getInst] getName}] clkbuf_trunk_*_stem] < 0 } {
    lappend tree_nets [$gated getName]
  }
  $gate setPlacementStatus FIRM
}
set tree_nets [concat $tree_nets $arm_nets]
foreach local_clock $trunk_local_clocks {
  set local_net [$block findNet $local_clock]
  if { $local_net == "NULL" } {
    error "no clock net $local_clock for a local tree"
  }
  lappend tree_nets $local_clock
  foreach iterm [$local_net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] != "NULL" } {
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
      [$iterm getInst] setPlacementStatus FIRM
      lappend gates [$iterm getInst]
    }
  }
}
# Pass the names as one plain string, because the builder splits it at spaces and would keep a list's braces
step "building local trees on [llength $tree_nets] nets"
clock_tree_synthesis -buf_list $clock_buffer -root_buf $root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets [join $tree_nets " "]
foreach gate $gates {
  $gate setPlacementStatus PLACED
}
set clones [lmap inst [$block getInsts] {expr {[string match clone_* [$inst getName]] ? [$inst getName] : [continue]}}]
if { [llength $clones] > 0 } {
  error "the tree builder copied clock gates: $clones"
}
set_propagated_clock [all_clocks]
global_connect

# Legalize, then move leaf buffers far from their registers to the registers' centre
detailed_placement -max_displacement {150 100}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set moved [centre_leaf_buffers 15.0]
refresh_timing
step "$moved leaf buffers moved to the centre of their registers"

# Turn the derates off while balancing, as the tree's skew is measured
proc nominal_delays { } {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  estimate_parasitics -placement
}
nominal_delays

# Report each branch's registers at both corners; returns {name {slow mean fast mean}} and sets ::register_mean
proc branch_report { label } {
  set arrivals [register_arrivals]
  set means [dict create]
  foreach corner {slow fast} {
    set all {}
    dict for {name times} $arrivals {
      lappend all [dict get $times $corner]
    }
    set ::register_mean($corner) [mean $all]
    set ::register_range($corner) [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  }
  set listed 0
  set timed 0
  dict for {name entry} $::branches {
    lassign $entry buffers names
    foreach corner {slow fast} {
      dict set means $name $corner [group_mean $arrivals $names $corner]
      set times [lmap pin $names {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin $corner] : [continue]}}]
      dict set means $name ${corner}_range [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    incr listed [llength $names]
    incr timed [llength [lmap pin $names {expr {[dict exists $arrivals $pin] ? 1 : [continue]}}]]
  }
  step "$label: $timed of $listed branch registers timed, [dict size $arrivals] registers of $::trunk_clock"
  foreach corner {slow fast} {
    set values [lmap name [dict keys $means] {dict get $means $name $corner}]
    lassign $::register_range($corner) low high
    step [format "%s, %s: registers' mean %.1f ps, %.1f to %.1f ps (skew %.1f ps), branch means %.1f to %.1f ps" \
      $label $corner $::register_mean($corner) $low $high [expr {$high - $low}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $means
}

# Length of a chain as laid, along its segments
proc chain_length { buffers } {
  set total 0.0
  foreach a [lrange $buffers 0 end-1] b [lrange $buffers 1 end] {
    set total [expr {$total + [distance [location $a] [location $b]]}]
  }
  return $total
}

# Pad early branches by wire and take wire off late ones, towards the registers' mean at SS
# A branch can lose wire only down to its straight distance, and gain at most 60% of its length, so that no
# stage's edge slows much. The wire's delay is found from each branch's own last change.
set slopes [dict create]
set previous [dict create]
for { set round 0 } { $round < 6 } { incr round } {
  set means [branch_report "round $round"]
  set changed 0
  dict for {name entry} $branches {
    lassign $entry buffers
    # An input-port tap is aimed at FF, where its inputs' hold is checked: a lead set at SS kept a third of itself
    # or less at FF in the first runs of the third trunk trial at the top
    if { [string match *_port_* $name] } {
      set aim fast
      set target [expr {$register_mean(fast) - $port_lead}]
    } else {
      set aim slow
      set target $register_mean(slow)
    }
    set error [expr {$target - [dict get $means $name $aim]}]
    set length [chain_length $buffers]
    if { [dict exists $previous $name] } {
      lassign [dict get $previous $name] old_length old_mean
      if { abs($length - $old_length) > 3.0 } {
        set slope [expr {([dict get $means $name $aim] - $old_mean) / ($length - $old_length)}]
        dict set slopes $name [expr {min(0.6, max(0.04, $slope))}]
      }
    }
    dict set previous $name [list $length [dict get $means $name $aim]]
    if { abs($error) < 3.0 } {
      continue
    }
    set slope [expr {[dict exists $slopes $name] ? [dict get $slopes $name] : 0.25}]
    set straight [distance [location [lindex $buffers 0]] [location [lindex $buffers end]]]
    set limit [expr {1.6 * ([llength $buffers] - 1) * $stage_length}]
    set wanted [expr {min($limit, max($straight + 1.0, $length + $error / $slope))}]
    if { $error + ($length - $straight) * $slope < -0.5 * $stage_delay($aim) && [llength $buffers] > 3 } {
      # Take out the chain's second last buffer where even the straight wire leaves the branch half a stage late
      set dropped [lindex $buffers end-1]
      set input [[lindex $buffers end] findITerm A]
      $input disconnect
      $input connect [[$dropped findITerm A] getNet]
      set net [output_net $dropped]
      odb::dbInst_destroy $dropped
      odb::dbNet_destroy $net
      set buffers [lreplace $buffers end-1 end-1]
      dict set branches $name [lreplace $entry 0 0 $buffers]
      dict unset previous $name
      dict unset slopes $name
      lay_chain $buffers [expr {min($limit, max($straight + 1.0, $length + ($error + $stage_delay($aim)) / $slope))}]
      incr changed
      step [format "round %d: %s %+.1f ps from the mean at its straight length, one buffer taken out" $round $name \
        [expr {-$error}]]
      continue
    }
    if { abs($wanted - $length) < 2.0 } {
      continue
    }
    lay_chain $buffers $wanted
    incr changed
    step [format "round %d: %s %+.1f ps from the mean, chain %.1f to %.1f um" $round $name [expr {-$error}] \
      $length $wanted]
  }
  if { $changed == 0 } {
    break
  }
  refresh_timing
}
set means [branch_report "branches balanced"]
dict for {name entry} $branches {
  lassign $entry buffers names
  lassign [dict get $means $name slow_range] low high
  step [format "%s: %d registers %+.1f ps from the mean at SS (%+.1f to %+.1f), %+.1f ps at FF, %d buffers over %.1f um" \
    $name [llength $names] [expr {[dict get $means $name slow] - $register_mean(slow)}] \
    [expr {$low - $register_mean(slow)}] [expr {$high - $register_mean(slow)}] \
    [expr {[dict get $means $name fast] - $register_mean(fast)}] [llength $buffers] [chain_length $buffers]]
}

# A block's internal clock latency at a corner, from its view
proc view_latency { master corner which } {
  set stream [open $::build/$master/${master}_$corner.lib]
  set liberty [read $stream]
  close $stream
  set pattern $which
  append pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  if { ![regexp -start [string first {pin("clk")} $liberty] $pattern $liberty -> latency] } {
    error "the $corner view of $master gives no $which clock latency"
  }
  return $latency
}

# Destroy a chain's buffers and their nets
proc destroy_chain { buffers } {
  foreach inst $buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Aim the banks' chains
set bank_slopes [dict create]
set bank_previous [dict create]
for { set round 0 } { $round < 5 } { incr round } {
  set register_mean(slow) [mean [lmap {pin times} [register_arrivals] {dict get $times slow}]]
  # Read every pin before any chain changes, since a changed chain leaves the shared net without its estimate
  set actuals [dict map {name buffers} $bank_chains {arrival_at $name/clk slow}]
  set changed 0
  dict for {name buffers} $bank_chains {
    set inst [$block findInst $name]
    set target [expr {$register_mean(slow) - [block_clock_latency [[$inst getMaster] getName]]}]
    set actual [dict get $actuals $name]
    set error [expr {$target - $actual}]
    set length [chain_length $buffers]
    if { [dict exists $bank_previous $name] } {
      lassign [dict get $bank_previous $name] old_length old_actual
      if { abs($length - $old_length) > 3.0 } {
        dict set bank_slopes $name [expr {min(0.6, max(0.08, ($actual - $old_actual) / ($length - $old_length)))}]
      }
    }
    dict set bank_previous $name [list $length $actual]
    step [format "round %d: bank %s pin at %.1f ps against %.1f ps, %d buffers over %.1f um" $round $name $actual \
      $target [llength $buffers] $length]
    if { abs($error) < 2.0 } {
      continue
    }
    set slope [expr {[dict exists $bank_slopes $name] ? [dict get $bank_slopes $name] : 0.25}]
    set straight [distance [location [lindex $buffers 0]] [location [lindex $buffers end]]]
    set wanted [expr {$length + $error / $slope}]
    set count [llength $buffers]
    if { $wanted < $straight + 1.0 && $count > 2 } {
      incr count -1
    } elseif { $error > 0 && $wanted > max(1.6 * ($count - 1) * $stage_length, $straight + 1.0) } {
      incr count
    }
    if { $count != [llength $buffers] } {
      set end [location [lindex $buffers end]]
      destroy_chain $buffers
      set length [expr {max($straight + 1.0, ($count - 1) * $stage_length)}]
      set buffers [build_chain bank_$name $feed_net $root_point $end $count $length $trunk_master]
      [$inst findITerm clk] connect [output_net [lindex $buffers end]]
      dict set bank_chains $name $buffers
      dict unset bank_previous $name
      dict unset bank_slopes $name
    } else {
      lay_chain $buffers [expr {max($straight + 1.0, $wanted)}]
    }
    incr changed
  }
  if { $changed == 0 } {
    break
  }
  refresh_timing
}

# Choose each SRAM's clock arrival from the slack of its read and write paths, and feed its leaf buffer from the
# trunk node nearby that gives it
# A later clock gives the write paths what it takes from the read paths and from the inputs' hold, so the shift
# from the registers' mean is half the difference of read and write slack, stops 20 ps short of the inputs' hold
# slack, and is at most 60 ps early.
proc sram_slacks { inst } {
  set read 1e9
  set write 1e9
  set hold 1e9
  foreach pin [get_pins [$inst getName]/*] {
    if { [get_property $pin lib_pin_name] == "clk" } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { ![string is double -strict $setup] || $setup > 1e6 } {
      continue
    }
    if { [get_property $pin direction] == "output" } {
      set read [expr {min($read, $setup)}]
    } else {
      set write [expr {min($write, $setup)}]
      set pin_hold [get_property $pin slack_min]
      if { [string is double -strict $pin_hold] && $pin_hold < 1e6 } {
        set hold [expr {min($hold, $pin_hold)}]
      }
    }
  }
  return [list $read $write $hold]
}
proc derated_slacks { inst } {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set slacks [sram_slacks $inst]
  nominal_delays
  return $slacks
}
proc trunk_buffers { } {
  set found {}
  dict for {name entry} $::branches {
    set found [concat $found [lindex $entry 0]]
  }
  return $found
}
set index 0
foreach {inst old_net} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set place [nearest_free [list [microns $x] [microns $y]]]
  set nearest {}
  foreach node [trunk_buffers] {
    set d [distance $place [location $node]]
    if { $d <= 80.0 } {
      lappend nearest [list $node $d]
    }
  }
  set nearest [lsort -real -index 1 $nearest]
  if { [llength $nearest] == 0 } {
    error "no trunk node within 80 um of SRAM [$inst getName]"
  }
  set leaf [place_buffer sram_$index $leaf_master {*}$place [output_net [lindex $nearest 0 0]]]
  $pin connect [output_net $leaf]
  refresh_timing
  set node [lindex $nearest 0 0]
  set shift [expr {[arrival_at [$inst getName]/clk slow] - $register_mean(slow)}]
  lassign [derated_slacks $inst] read write hold
  set read [expr {$read + $shift}]
  set write [expr {$write - $shift}]
  set hold [expr {$hold + $shift}]
  set wanted [expr {max(-60.0, min(($read - $write) / 2.0, $hold - 20.0))}]
  set best $node
  set best_error 1e12
  foreach entry $nearest {
    lassign $entry candidate d
    set estimate [expr {$shift + [output_arrival $candidate slow] - [output_arrival $node slow] \
      + 0.25 * ($d - [lindex $nearest 0 1])}]
    if { abs($estimate - $wanted) < $best_error } {
      set best_error [expr {abs($estimate - $wanted)}]
      set best $candidate
    }
  }
  if { $best != $node } {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [output_net $best]
    refresh_timing
  }
  set shift [expr {[arrival_at [$inst getName]/clk slow] - $register_mean(slow)}]
  lassign [derated_slacks $inst] now_read now_write now_hold
  step [format "SRAM %s: at the registers' mean read slack %.1f ps, write slack %.1f ps, input hold %.1f ps; \
    aimed %+.1f ps, clocked %+.1f ps from the mean (%.1f ps at SS, %+.1f ps at FF) from %s: read %.1f, write %.1f, \
    hold %.1f ps" [$inst getName] $read $write $hold $wanted $shift [arrival_at [$inst getName]/clk slow] \
    [expr {[arrival_at [$inst getName]/clk fast] - $register_mean(fast)}] [$best getName] $now_read $now_write $now_hold]
  incr index
}

# Report the trunk as built, at both corners
set means [branch_report "trunk built"]
foreach corner {slow fast} {
  lassign $register_range($corner) low high
  foreach {inst old_net} $block_clocks {
    set master [[$inst getMaster] getName]
    set early($corner) [view_latency $master $corner min]
    set late($corner) [view_latency $master $corner max]
    set pin [arrival_at [$inst getName]/clk $corner]
    set low [expr {min($low, $pin + $early($corner))}]
    set high [expr {max($high, $pin + $late($corner))}]
    step [format "bank %s at %s: pin at %.1f ps, registers %.1f to %.1f ps, late end %+.1f ps from the mean" \
      [$inst getName] $corner $pin [expr {$pin + $early($corner)}] [expr {$pin + $late($corner)}] \
      [expr {$pin + $late($corner) - $register_mean($corner)}]]
  }
  step [format "skew with the banks' registers at %s: %.1f to %.1f ps, %.1f ps" $corner $low $high \
    [expr {$high - $low}]]
}
foreach name [lsort [lmap inst [$block getInsts] {
    expr {[string match clkbuf_trunk_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $name]
  step [format "trunk %s %s at %.1f, %.1f um, output at %.1f ps (SS), %.1f ps (FF)" $name \
    [[$inst getMaster] getName] {*}[location $inst] [output_arrival $inst slow] [output_arrival $inst fast]]
}

# Restore the constraints' derates
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
