# Bank instances without parameters

# Drop the parameters that slang copies onto the black-box bank instances. The bank is hardened with its
# defaults, and netlist readers reject a parameter override on a cell.
set names {}
foreach {line name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:fss_bank]] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:fss_bank
}
puts "Dropped parameters [lsort -unique $names] from the fss_bank instances"
