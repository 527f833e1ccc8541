# Parasitic extraction and routed timing

source [file join [file dirname [info script]] route_setup.tcl]

# Read a routed database, which this session never writes back, because extraction drops the router's patches
set stage $::env(STAGE)
step "extraction of $level at $stage"
read_libraries {slow fast}
read_db $work/$stage.odb

# Escape the dividers in the names of clones that timing repair put in the top module, so that read_spef finds them
# The stage's database keeps the bare form. A session that reads this SPEF on that database must escape them too.
lassign [escape_flat_dividers] instances nets
step "escaped the dividers in $instances instance and $nets net names outside the module hierarchy"

# Apply the level's own extraction settings
if { [file exists flow/$level/extract.tcl] } {
  source flow/$level/extract.tcl
}

# Extract once and annotate both corners, since the kit has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $work/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/$stage.spef
}

# Read the constraints after the parasitics, because at_mean_arrival picks the port budgets' reference register
# from the clock arrivals that it sees when the SDC is read
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Name the reports by stage number, the final database being stage 6 too
set report [expr {$stage == "final" ? "6_final" : $stage}]
report_stage_timing $report
report_clock_skew > $work/reports/${report}_skew.txt
report_clock_latency -include_internal_latency > $work/reports/${report}_latency.txt
step "wrote $work/$stage.spef"
