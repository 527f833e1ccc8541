# Timing view and abstract of a routed level

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] flat_names.tcl]

# Time one corner in this session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
step "timing view of $level at the $corner corner"
read_libraries $corner
read_db $work/final.odb

# Escape the dividers of clone names outside the module hierarchy, as the extraction did, so the SPEF finds them
escape_flat_dividers

# Leave the clock port's driver out, because write_timing_model counts it into every arc
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $work/final.spef

# Count no source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $work/${level}_$corner.lib
step "wrote $work/${level}_$corner.lib"

# Write the abstract once, from the slow session
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $work/$level.lef
  step "wrote $work/$level.lef"
}
