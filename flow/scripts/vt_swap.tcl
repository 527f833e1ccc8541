# Threshold-voltage swaps on a routed database
# The kit's R, L and SL cells of one function share their layout, so a swap keeps every cell's place and wires.

# A master's twin of another flavour, if the kit has one that the flow may use and that shares its layout
proc flavour_twin { master flavour } {
  if { ![regexp {^(.*)_(R|L|SL)$} [$master getName] -> base current] || $current == $flavour } {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_$flavour]
  if { $twin == "NULL" } {
    return ""
  }
  foreach pattern $::dont_use_cells {
    if { [string match $pattern [$twin getName]] } {
      return ""
    }
  }
  if { [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if { $other == "NULL" || [pin_shapes $mterm] != [pin_shapes $other] } {
      return ""
    }
  }
  return $twin
}

proc pin_shapes { mterm } {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# The database instances that drive a path's data pins, leaving out its clock network, registers and macros,
# each with the pin it drives the path from
proc path_data_cells { path } {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" || [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [$master getType] != "CORE" } {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      continue
    }
    lappend cells [list $inst $pin]
  }
  return $cells
}

# The worst path to each endpoint below slack_max (ps)
proc endpoint_paths { kind corner slack_max } {
  return [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_max]
}

# Setup margins at the input pins of hardened blocks, for what their timing views leave out (ps): a view's setup
# constraint at an input is one figure, taken at the input slew of the block's own constraints (view_slew) and with
# the block's capture clock undelayed by the early derate, so flat timing reads such an endpoint worse by about
# fixed + slew_factor * (slew - view_slew), with the pin's slew at the slow corner. Returns a dict of pin names.
proc block_input_margins { masters fixed slew_factor view_slew } {
  set margins [dict create]
  if { [llength $masters] == 0 || ($fixed <= 0.0 && $slew_factor <= 0.0) } {
    return $margins
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] == "CLOCK" } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if { $slew eq "" } {
        set slew $view_slew
      }
      dict set margins [get_full_name $pin] [expr {$fixed + $slew_factor * max(0.0, $slew - $view_slew)}]
    }
  }
  return $margins
}

# Setup: each round swaps every cell on the worst path of each endpoint below target one flavour faster (R to L,
# L to SL). An endpoint named in margins has its margin added to the target. Returns the number of swaps.
proc swap_for_setup { target rounds { margins {} } } {
  set widest 0.0
  foreach margin [dict values $margins] {
    set widest [expr {max($widest, $margin)}]
  }
  set swapped 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    # Read every path before changing the netlist, since a change frees the paths found before it
    set paths {}
    foreach path [endpoint_paths max slow [expr {$target + $widest}]] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set extra [expr {[dict exists $margins $endpoint] ? [dict get $margins $endpoint] : 0.0}]
      if { [get_property $path slack] < $target + $extra } {
        lappend paths $path
      }
    }
    set swaps [dict create]
    foreach path $paths {
      foreach pair [path_data_cells $path] {
        set inst [lindex $pair 0]
        set master [$inst getMaster]
        if { ![regexp {_(R|L)$} [$master getName] -> flavour] || [dict exists $swaps [$inst getName]] } {
          continue
        }
        set twin [flavour_twin $master [dict get {R L L SL} $flavour]]
        if { $twin != "" } {
          dict set swaps [$inst getName] [list $inst $twin]
        }
      }
    }
    set endpoints [llength $paths]
    dict for {name swap} $swaps {
      lassign $swap inst twin
      $inst swapMaster $twin
    }
    incr swapped [dict size $swaps]
    step [format "setup round %d: %d endpoints below %+.1f ps or their margin above it, %d cells one flavour faster, WNS now %.1f ps" \
      $round $endpoints $target [dict size $swaps] [sta::worst_slack -max]]
    if { [dict size $swaps] == 0 } {
      break
    }
  }
  return $swapped
}

# Hold: each round swaps up to two cells on the worst hold path of each endpoint below target one flavour slower
# (SL to L, L to R), those with the most setup slack through them and only where that slack is above
# setup_floor. Paths from or to ports are left to their budgets when skip_ports is set. Returns the number of swaps.
proc swap_for_hold { target setup_floor rounds skip_ports } {
  set swapped 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    # Read every path before asking for setup slack, since that timing update frees the paths found before it
    set paths_cells {}
    foreach path [endpoint_paths min fast $target] {
      if { $skip_ports && ([get_property [get_property $path startpoint] is_port]
                           || [get_property [get_property $path endpoint] is_port]) } {
        continue
      }
      lappend paths_cells [path_data_cells $path]
    }
    set endpoints [llength $paths_cells]
    set swaps [dict create]
    foreach cells $paths_cells {
      set candidates {}
      foreach pair $cells {
        lassign $pair inst pin
        set master [$inst getMaster]
        set setup [get_property $pin slack_max]
        if { $setup eq "" || $setup < $setup_floor || ![regexp {_(SL|L)$} [$master getName] -> flavour]
             || [dict exists $swaps [$inst getName]] } {
          continue
        }
        set twin [flavour_twin $master [dict get {SL L L R} $flavour]]
        if { $twin != "" } {
          lappend candidates [list $inst $twin $setup]
        }
      }
      foreach candidate [lrange [lsort -real -decreasing -index 2 $candidates] 0 1] {
        lassign $candidate inst twin
        dict set swaps [$inst getName] [list $inst $twin]
      }
    }
    dict for {name swap} $swaps {
      lassign $swap inst twin
      $inst swapMaster $twin
    }
    incr swapped [dict size $swaps]
    step [format "hold round %d: %d endpoints below %+.1f ps, %d cells one flavour slower, worst hold now %.1f ps" \
      $round $endpoints $target [dict size $swaps] [sta::worst_slack -min]]
    if { [dict size $swaps] == 0 } {
      break
    }
  }
  return $swapped
}

# The pins over their slew limit, as the timer reports them
proc slew_violations { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return $pins
}

# Slew: the driver of each pin over its limit is swapped one flavour faster, since the faster flavours drive harder
# Returns the number of swaps.
proc swap_for_slew { } {
  set swaps [dict create]
  foreach name [slew_violations] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { $driver == "" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    if { [dict exists $swaps [$inst getName]] || ![regexp {_(R|L)$} [$master getName] -> flavour] } {
      continue
    }
    set twin [flavour_twin $master [dict get {R L L SL} $flavour]]
    if { $twin != "" } {
      dict set swaps [$inst getName] [list $inst $twin]
    }
  }
  dict for {name swap} $swaps {
    lassign $swap inst twin
    $inst swapMaster $twin
  }
  step "slew: [dict size $swaps] drivers one flavour faster, [llength [slew_violations]] pins over their limit now"
  return [dict size $swaps]
}
