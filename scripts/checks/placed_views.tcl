# Netlist and estimated parasitics of a placed level

source $::env(TECH)
set prefix $::env(OUT)
puts "placed-views: reading $::env(ODB)"

# Read both timed corners, so that the estimate is written for each
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::tech(${corner}_libs) {
    read_liberty -corner $corner $lib
  }
}
foreach {corner lib} $::env(BLOCK_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)

# Clocks tell the estimate which nets take the clock wire values
read_sdc $::env(SDC)
source [file join [file dirname $::env(TECH)] set_rc.tcl]

write_verilog $prefix.v
puts "placed-views: wrote $prefix.v"
estimate_parasitics -placement -spef_file $prefix.spef
puts "placed-views: wrote ${prefix}_slow.spef and ${prefix}_fast.spef"
