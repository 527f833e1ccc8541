# Cell count of a netlist

source $::env(TECH_DIR)/tech.tcl
set netlist $::env(NETLIST)
set top $::env(TOP)
set report $::env(REPORT)

# Link the netlist against the slow corner
foreach lib $::tech(slow_libs) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# Sort the leaf instances by kind and flavour
set kinds {cells buffers inverters ties flops macros}
foreach kind $kinds {
  set count($kind) 0
}
foreach flavour $::tech(flavours) {
  set count($flavour) 0
}
set blocks {}
set srams {}
foreach lib $::tech(sram_libs) {
  lappend srams [file rootname [file tail $lib]]
}
foreach inst [get_cells -hierarchical *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    if {[$inst is_leaf]} {
      lappend blocks [get_full_name $inst]
    }
    continue
  }
  set name [get_name $cell]
  if {$name in $srams} {
    incr count(macros)
    continue
  }
  incr count(cells)
  if {[$cell is_buffer]} {
    incr count(buffers)
  } elseif {[$cell is_inverter]} {
    incr count(inverters)
  } elseif {$name in [list [lindex $::tech(tie_high) 0] [lindex $::tech(tie_low) 0]]} {
    incr count(ties)
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    incr count(flops)
  }
  foreach flavour $::tech(flavours) {
    regsub {VT$} $flavour {} tag
    if {[string match *_$tag $name]} {
      incr count($flavour)
    }
  }
}
if {!$count(cells)} {
  puts stderr "count: $netlist holds no standard cell"
  exit 1
}

# Write the report and hold the SLVT share to its limit
set file [open $report w]
puts $file "cells $count(cells)"
puts $file "cells_without_buffers [expr {$count(cells) - $count(buffers)}]"
puts $file "logic_cells [expr {$count(cells) - $count(buffers) - $count(ties)}]"
foreach kind {buffers inverters ties flops macros} {
  puts $file "$kind $count($kind)"
}
puts $file "hardened_blocks [llength $blocks]"
foreach flavour $::tech(flavours) {
  puts $file [format "%s_pct %.1f" [string tolower $flavour] [expr {100.0 * $count($flavour) / $count(cells)}]]
}
close $file
set slvt_pct [expr {100.0 * $count(SLVT) / $count(cells)}]
if {$slvt_pct > $::tech(slvt_max_pct)} {
  puts stderr [format "count: SLVT is %.1f%% of the cells, above %s%%" $slvt_pct $::tech(slvt_max_pct)]
  exit 1
}
puts "count: $count(cells) cells in $netlist"
