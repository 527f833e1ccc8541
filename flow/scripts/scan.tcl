# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

step "scan flop swap in $level"
read_db $work/3_pdn.odb
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each DFFHQN with the SDFH of equal drive, keeping its name and nets
set swapped 0
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFFHQN(x[0-9]_ASAP7_75t_.*)$} $name -> twin] } {
    lappend flops $inst [[ord::get_db] findMaster SDFH$twin]
  } elseif { [[$inst getMaster] isSequential] && [[$inst getMaster] getType] != "BLOCK"
             && ![string match SDFH* $name] && ![string match ICG* $name] } {
    lappend kept [$inst getName]
  }
}
foreach {inst scan_master} $flops {
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Report the swap
set stream [open $work/reports/3_scan.txt w]
puts $stream "swapped $swapped"
puts $stream "flops_without_scan [llength $kept]"
foreach name $kept {
  puts $stream "  $name"
}
close $stream
step "swapped $swapped flops for scan flops, [llength $kept] sequential cells left without a scan twin"

ord::write_db $work/3_scan.odb
step "wrote $work/3_scan.odb"
