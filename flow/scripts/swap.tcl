# Swap stage: the last setup and hold misses of the closed database, by threshold-voltage swaps alone
# A swap keeps the cell's layout, so no wire moves and the extraction of the closed database stays true. Setup is
# swapped faster first; hold is then swapped slower on paths between registers where setup allows, setup once more,
# and the drivers of pins over their slew limit faster. A level's own settings (flow/LEVEL/swap.tcl) may change the targets.

source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

step "swap stage of $level"
read_libraries {slow fast}
read_db $work/6_close.odb
set block [ord::get_db_block]

# Escape the dividers of clone names outside the module hierarchy, as the extraction did, so the SPEF finds them
escape_flat_dividers

# Read the parasitics ahead of the constraints, as sign-off does
foreach corner {slow fast} {
  read_spef -corner $corner $work/6_close.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use_cells
report_stage_timing 6_swap_before

# Targets (ps)
set swap_setup_target 5.0
set swap_hold_target 2.0
set swap_hold_setup_floor 30.0
set swap_rounds 3
if { [file exists flow/$level/swap.tcl] } {
  source flow/$level/swap.tcl
}

# Hold between two registers whose cells are all of the slowest flavour: the launching register one flavour slower
# Such a path (a scan neighbour's output through RVT hold buffers into the next flop's scan input) has nothing else
# to swap. The twin is taken with the scan flops' dont-use entry set aside, since that entry keeps repair from
# inserting scan flops and does not bar another flavour of one already placed.
proc swap_launch_for_hold { target setup_floor } {
  set starts [dict create]
  foreach path [endpoint_paths min fast $target] {
    if { [get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port] } {
      continue
    }
    set slower 0
    foreach pair [path_data_cells $path] {
      set master [[lindex $pair 0] getMaster]
      if { [regexp {_(SL|L)$} [$master getName] -> flavour] && [flavour_twin $master [dict get {SL L L R} $flavour]] != "" } {
        incr slower
      }
    }
    if { $slower > 0 } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    dict set starts [$inst getName] $inst
  }

  # Check each launching register's setup only once every path has been read
  # The timing update behind a pin's setup slack frees the paths found before it. Reading a later path's start
  # point then stopped OpenSTA on an assertion in Path::prevArc.
  set swaps [dict create]
  foreach inst [dict values $starts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || ![regexp {_(SL|L)$} [$master getName] -> flavour] } {
      continue
    }
    set setup 1e9
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if { $slack ne "" } {
          set setup [expr {min($setup, $slack)}]
        }
      }
    }
    set saved $::dont_use_cells
    set ::dont_use_cells [lsearch -all -inline -not -exact $::dont_use_cells SDF*]
    set twin [flavour_twin $master [dict get {SL L L R} $flavour]]
    set ::dont_use_cells $saved
    if { $twin == "" || $setup < $setup_floor } {
      step [format "hold from %s: no slower twin, or setup %.1f ps below %.1f ps" [$inst getName] $setup $setup_floor]
      continue
    }
    dict set swaps [$inst getName] [list $inst $twin]
  }
  dict for {name swap} $swaps {
    lassign $swap inst twin
    $inst swapMaster $twin
    step "hold: launching register $name one flavour slower, [$twin getName]"
  }
  step [format "hold: %d launching registers one flavour slower, worst hold now %.1f ps" [dict size $swaps] \
    [sta::worst_slack -min]]
  return [dict size $swaps]
}

set before [placement_snapshot 1]
set swapped [swap_for_setup $swap_setup_target $swap_rounds]
incr swapped [swap_for_hold $swap_hold_target $swap_hold_setup_floor $swap_rounds 1]
incr swapped [swap_launch_for_hold $swap_hold_target $swap_hold_setup_floor]
incr swapped [swap_for_setup $swap_setup_target 1]
incr swapped [swap_for_slew]

# No cell may have changed its layout or place
foreach inst [$block getInsts] {
  if { [instance_changed $before $inst 1] } {
    error "[$inst getName] changed its layout or place in the swap stage"
  }
}
report_stage_timing 6_swap
step "$swapped cells swapped"

# Write the final database, its DEF and netlist
set fill_cells [flavoured_fill_cells]
ord::write_db $work/final.odb
write_def $work/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $work/final.v
step "wrote $work/final.odb"
