# Power grid

source [file join [file dirname [info script]] setup.tcl]

step "power grid of $level"
read_db $work/2_floorplan.odb
file delete {*}[glob -nocomplain $work/reports/3_pdn_*.rpt]

# Build the level's grid
source flow/$level/pdn.tcl
pdngen

# Check that every supply reaches its pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $work/reports/3_pdn_$net.rpt
}

ord::write_db $work/3_pdn.odb
step "wrote $work/3_pdn.odb"
