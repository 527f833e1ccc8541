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

set before [placement_snapshot 1]
set swapped [swap_for_setup $swap_setup_target $swap_rounds]
incr swapped [swap_for_hold $swap_hold_target $swap_hold_setup_floor $swap_rounds 1]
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
