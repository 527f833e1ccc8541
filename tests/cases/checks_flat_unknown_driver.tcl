# Technology with a driver listing that names no cell

source $::env(CHECKS_TECH)

# Replace the timer's listing of drivers without parasitics by one with a name that no netlist holds,
# because the timer itself lists only names that it can find again.
proc report_parasitic_annotation { args } {
  sta::report_line "Found 1 unannotated drivers."
  sta::report_line " missing_cell/Y"
}
