# Clock arrival of the registers at a level's ports
#
# The port budgets count from the mean clock arrival over a clock's registers, so each register that a port path
# starts or ends at must be clocked near that mean: sign-off holds each one within 5% of the period (50 ps at
# 1 GHz) at every corner. A tree balanced for the level's own paths can leave a whole region's port registers off
# the mean, as the top's egress registers at the east edge were, on a branch two buffers shorter than the rest
# (82 ps early at SS after routing).
#
# The registers and the mean are taken as the port budgets' own arrival procedure gives them
# (::clock_arrival::measure, sourced with the constraints): each register's latency midway between early and late,
# macros left out.

# Names of the register instances at ports: those that the inputs reach, clock ports aside, and those that the
# outputs' fan-in starts from. A start point of an output's fan-in is a register's clock pin, an input pin, so
# only the ports themselves are left out, by object and not by direction.
proc port_register_names { } {
  set names [dict create]
  set inputs [lmap port [get_ports *] {
    expr {[get_property $port direction] == "input" && ![sta::is_clock_src [sta::get_port_pin $port]] ? $port : [continue]}}]
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    if { ![$pin is_top_level_port] } {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set outputs [lmap port [get_ports *] {expr {[get_property $port direction] == "output" ? $port : [continue]}}]
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if { ![$pin is_top_level_port] } {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $names
}

# The clock's mean arrival at a corner, and the arrivals of its port registers' clock pins there (time unit of
# the timer, seconds): returns {mean {pin arrival ...}}, each pin a timer's pin object
proc port_register_arrivals { clock_name corner } {
  lassign [::clock_arrival::measure $clock_name] name pins means
  if { ![dict exists $means $corner] } {
    error "no arrival of $clock_name at the $corner corner"
  }
  set at_ports [port_register_names]
  set arrivals [dict create]
  dict for {pin corners} $pins {
    if { [dict exists $at_ports [get_full_name [$pin instance]]] && [dict exists $corners $corner] } {
      dict set arrivals $pin [dict get $corners $corner]
    }
  }
  if { [dict size $arrivals] == 0 } {
    error "no register of $clock_name at a port"
  }
  return [list [dict get $means $corner] $arrivals]
}

# The worst port register's offset from the mean (ps, signed), its pin, and the number beyond a limit (ps)
proc port_register_spread { clock_name corner limit } {
  lassign [port_register_arrivals $clock_name $corner] mean arrivals
  set scale [sta::time_sta_ui 1.0]
  set worst 0.0
  set worst_pin ""
  set over 0
  dict for {pin time} $arrivals {
    set off [expr {($time - $mean) * $scale}]
    if { abs($off) > abs($worst) } {
      set worst $off
      set worst_pin [sta::get_full_name $pin]
    }
    if { abs($off) > $limit } {
      incr over
    }
  }
  return [list $worst $worst_pin $over [dict size $arrivals] [expr {$mean * $scale}]]
}

# Delay the tree's leaves whose port registers arrive early, by buffers in series at the leaf buffer's input
# A leaf is a clock net driven by a tree buffer. A leaf whose earliest port register lies more than tolerance (ps)
# before the clock's mean gets one more buffer beside its leaf buffer each pass, unless its latest port register
# would then pass the mean by more than the tolerance (the stage delay is taken as step ps). Late leaves are left
# to the tree's own balancing, which moves late branches to earlier nets. The command estimate (a list) estimates
# the parasitics afresh after each pass; where it is empty, as on a global route that the new buffers' nets are
# not yet part of, one pass is made. The new buffers are named prefix_N. The caller legalizes them. Returns the
# number of buffers added.
proc delay_early_port_leaves { clock_name corner tolerance step max_passes buffer_master estimate
                               {prefix clkbuf_port} } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if { $master == "NULL" } {
    error "no cell $buffer_master"
  }
  set scale [sta::time_sta_ui 1.0]
  set added 0
  for { set pass 1 } { $pass <= $max_passes } { incr pass } {
    lassign [port_register_arrivals $clock_name $corner] mean arrivals
    set mean [expr {$mean * $scale}]

    # Port registers' earliest and latest arrival on each leaf net
    set leaves [dict create]
    dict for {pin time} $arrivals {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set time [expr {$time * $scale}]
      set key [$net getName]
      if { [dict exists $leaves $key] } {
        lassign [dict get $leaves $key] low high count
        dict set leaves $key [list [expr {min($low, $time)}] [expr {max($high, $time)}] [expr {$count + 1}]]
      } else {
        dict set leaves $key [list $time $time 1]
      }
    }

    set delayed 0
    dict for {net_name span} $leaves {
      lassign $span low high count
      if { $low >= $mean - $tolerance || $high + $step > $mean + $tolerance } {
        continue
      }
      set net [$block findNet $net_name]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      set input [$driver findITerm A]
      set parent [$input getNet]
      if { $parent == "NULL" } {
        error "clock buffer [$driver getName] has no input net"
      }
      set name ${prefix}_$added
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $input disconnect
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $new_net
      $input connect $new_net
      incr added
      incr delayed
      step [format "port registers on %s (%d): %+.1f to %+.1f ps from the mean, buffer %s before %s" $net_name \
        $count [expr {$low - $mean}] [expr {$high - $mean}] $name [$driver getName]]
    }
    step [format "pass %d: %d leaves of %s delayed, mean arrival %.1f ps" $pass $delayed $clock_name $mean]
    global_connect
    if { $delayed == 0 || [llength $estimate] == 0 } {
      break
    }
    {*}$estimate
  }
  return $added
}
