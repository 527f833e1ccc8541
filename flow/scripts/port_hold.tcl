# Port hold stage: hold on paths from and to ports, judged with one corner loaded, as sign-off judges it
# Port budgets count from the register whose clock arrives nearest the mean clock arrival at the corners loaded
# (at_mean_arrival in the SDC). The closing and swap stages load the slow and fast corners together, so their
# reference register is not sign-off's, which loads one corner a session, and they read port paths several ps off
# in either direction. Those stages leave port paths alone; this stage mends them on the swapped database by swaps,
# in three sessions (PHASE):
#   list   with the fast corner alone: each path from or to a port below port_hold_target at FF, and the SL and L
#          cells on it, into reports/6_port_hold.txt
#   apply  with the slow corner alone: up to two of those cells a path, those with the most setup slack through them
#          at SS and only above port_hold_setup_floor, one flavour slower (SL to L, L to R), and back again where the
#          setup slack through the cell then falls below port_hold_setup_keep; rewrites final.odb
#   check  with the fast corner alone: reports each port path that still misses hold at FF, and fails if one misses
#          by more than port_hold_fail_below
# The make rule runs list and apply up to three rounds, until a round swaps nothing, and then check.
# This stage's sessions can still read port paths a few ps worse than sign-off, because the flow's parasitics of the
# clock nets differ from sign-off's and move the mean arrival; the stage therefore mends more paths than sign-off
# would ask for, and a path that it can't bring above 0 ps in its own reading is left to sign-off unless it misses
# by more than port_hold_fail_below.
# A swap keeps the cell's layout, so no wire moves and the closed database's extraction stays true.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] flat_names.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

set phase $::env(PHASE)
set port_hold_target 2.0
set port_hold_setup_floor 15.0
set port_hold_setup_keep 10.0
set port_hold_fail_below -10.0
set list_file $work/reports/6_port_hold.txt
set corner [dict get {list fast apply slow check fast} $phase]

step "port hold stage of $level: $phase, with the $corner corner alone"
read_libraries $corner
read_db $work/final.odb
set block [ord::get_db_block]

# Escape the dividers of clone names outside the module hierarchy, as the extraction did, so the SPEF finds them
escape_flat_dividers

# Read the parasitics ahead of the constraints, as sign-off does
read_spef $work/6_close.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

proc port_path { path } {
  return [expr {[get_property [get_property $path startpoint] is_port]
                || [get_property [get_property $path endpoint] is_port]}]
}

if { $phase == "list" } {
  set paths 0
  set cells 0
  set channel [open $list_file w]
  foreach path [endpoint_paths min fast $port_hold_target] {
    if { ![port_path $path] } {
      continue
    }
    set names {}
    foreach pair [path_data_cells $path] {
      lassign $pair inst pin
      if { [regexp {_(SL|L)$} [[$inst getMaster] getName]] } {
        lappend names [list [$inst getName] [get_full_name $pin]]
      }
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $channel [list $endpoint [format %.2f [get_property $path slack]] $names]
    step [format "port path to %s: hold %+.2f ps at FF, %d cells that a swap can slow" $endpoint \
      [get_property $path slack] [llength $names]]
    incr paths
    incr cells [llength $names]
  }
  close $channel
  step "$paths port paths below [format %+.1f $port_hold_target] ps at FF, $cells cells listed"
} elseif { $phase == "apply" } {
  set channel [open $list_file r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set before [placement_snapshot 1]
  set swaps [dict create]
  foreach line $lines {
    if { $line == "" } {
      continue
    }
    lassign $line endpoint slack names
    set candidates {}
    foreach pair $names {
      lassign $pair name pin_name
      set inst [$block findInst $name]
      set output [get_pins -quiet $pin_name]
      if { $inst == "NULL" || $output == "" } {
        error "$list_file names $name and $pin_name, which are not both in $level"
      }
      set master [$inst getMaster]
      regexp {_(SL|L)$} [$master getName] -> flavour
      set twin [flavour_twin $master [dict get {SL L L R} $flavour]]
      if { $twin == "" } {
        continue
      }
      set setup [get_property $output slack_max]
      if { $setup eq "" || $setup < $port_hold_setup_floor } {
        continue
      }
      lappend candidates [list $inst $twin $setup $output]
    }
    if { [llength $candidates] == 0 } {
      step "port path to $endpoint ($slack ps at FF) has no cell that a swap can slow with $port_hold_setup_floor ps of setup"
      continue
    }
    foreach candidate [lrange [lsort -real -decreasing -index 2 $candidates] 0 1] {
      lassign $candidate inst twin setup output
      dict set swaps [$inst getName] [list $inst $twin $setup $endpoint $output]
    }
  }
  dict for {name swap} $swaps {
    lassign $swap inst twin setup endpoint output
    step [format "%s (%s, %.1f ps of setup at SS) to %s, for %s" $name [[$inst getMaster] getName] $setup \
      [$twin getName] $endpoint]
    dict set swaps $name [list $inst $twin $setup $endpoint $output [$inst getMaster]]
    $inst swapMaster $twin
  }
  # Take back each swap that leaves less than port_hold_setup_keep of setup through the cell
  set reverted 0
  dict for {name swap} $swaps {
    lassign $swap inst twin setup endpoint output master
    set after [get_property $output slack_max]
    if { $after eq "" || $after < $port_hold_setup_keep } {
      step [format "%s back to %s: %s ps of setup at SS after the swap" $name [$master getName] $after]
      $inst swapMaster $master
      incr reverted
    }
  }
  foreach inst [$block getInsts] {
    if { [instance_changed $before $inst 1] } {
      error "[$inst getName] changed its layout or place in the port hold stage"
    }
  }
  step [format "%d cells one flavour slower, %d of them taken back; setup WNS at SS now %.1f ps" [dict size $swaps] \
    $reverted [sta::worst_slack -max]]
  set fill_cells [flavoured_fill_cells]
  ord::write_db $work/final.odb
  write_def $work/final.def
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $work/final.v
  step "wrote $work/final.odb"
} else {
  set misses 0
  set failures 0
  foreach path [endpoint_paths min fast 0.0] {
    if { [port_path $path] && [get_property $path slack] < 0.0 } {
      step [format "port path to %s misses hold at FF in this reading: %+.2f ps" \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      incr misses
      if { [get_property $path slack] < $port_hold_fail_below } {
        incr failures
      }
    }
  }
  if { $failures > 0 } {
    error "$failures port paths miss hold at FF by more than [expr {-$port_hold_fail_below}] ps"
  }
  step "$misses port paths miss hold at FF in this reading, none by more than [expr {-$port_hold_fail_below}] ps"
}
