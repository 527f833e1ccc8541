# Technology set-up from the installed platform

set tech_dir $::env(TECH_DIR)
set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [file normalize [info script]]] settings.tcl]
file mkdir $tech_dir
set inputs [list [file join $platform_dir config.mk] [file join $platform_dir setRC.tcl]]

proc fail {message} {
  puts stderr "tech: error: $message"
  exit 1
}

# Write a file only when its text changes, so that later steps keep their dates
proc write_if_changed {path text} {
  if {[file exists $path]} {
    set file [open $path r]
    set old [read $file]
    close $file
    if {$old eq $text} {
      puts "tech: $path unchanged"
      return
    }
  }
  set file [open $path.new w]
  puts -nonewline $file $text
  close $file
  file rename -force $path.new $path
  puts "tech: wrote $path"
}

proc drive_of {cell} {
  if {![regexp {x(\d+)(p(\d+))?} $cell -> whole - fraction]} {
    return 0
  }
  if {$fraction eq ""} {
    return $whole
  }
  return "$whole.$fraction"
}

proc matches_any {cell patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Ask make for the platform's settings with our flavours
set variables {DONT_USE_CELLS TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES LIB_DIR WC_NLDM_DFF_LIB_FILE
  WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TC_NLDM_LIB_FILES FILL_CELLS TAP_CELL_NAME
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT PRIMARY_VT_TAG PLACE_SITE
  WC_VOLTAGE WC_TEMPERATURE BC_VOLTAGE BC_TEMPERATURE TC_VOLTAGE TC_TEMPERATURE}
set makefile "PLATFORM_DIR := $platform_dir\nexport ASAP7_USE_VT := $flavours\ninclude \$(PLATFORM_DIR)/config.mk\nprint:\n"
foreach name $variables {
  append makefile "\t@echo '$name=\$(strip \$($name))'\n"
}
if {[catch {exec env -i PATH=$::env(PATH) make -s --no-print-directory -f - print << $makefile} text]} {
  fail "make could not read the platform's config.mk: $text"
}
foreach line [split $text "\n"] {
  if {[regexp {^([A-Z_]+)=(.*)$} $line -> name value]} {
    set platform($name) $value
  }
}
foreach name $variables {
  if {![info exists platform($name)] || $platform($name) eq ""} {
    fail "the platform sets no $name"
  }
}
puts "tech: platform don't-use list: $platform(DONT_USE_CELLS)"

# Collect libraries by corner, with the SRAMs that the levels name
set srams $::env(SRAMS)
set sram_lefs {}
set sram_libs {}
foreach sram $srams {
  lappend sram_lefs [file join $platform_dir lef $sram.lef]
  lappend sram_libs [file join $platform(LIB_DIR) $sram.lib]
}
set cell_lefs [concat [list $platform(SC_LEF)] $platform(ADDITIONAL_LEFS)]
set corner_libs(slow) [concat $platform(WC_NLDM_LIB_FILES) $sram_libs]
set corner_libs(fast) [concat $platform(BC_NLDM_LIB_FILES) $sram_libs]
set corner_libs(typical) [concat $platform(TC_NLDM_LIB_FILES) $sram_libs]
set all_files [concat [list $platform(TECH_LEF)] $cell_lefs $sram_lefs $platform(GDS_FILES) \
  $corner_libs(slow) $corner_libs(fast) $corner_libs(typical)]
foreach path [lsort -unique $all_files] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  lappend inputs $path
}
puts "tech: [llength $corner_libs(slow)] Liberty files a corner, [llength $sram_lefs] SRAMs"

# Read the LEF classes
read_lef $platform(TECH_LEF)
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set lef_class([$master getName]) [$master getType]
  }
}
foreach sram $srams {
  if {![info exists lef_class($sram)] || $lef_class($sram) ne "BLOCK"} {
    fail "$sram is no BLOCK in its LEF"
  }
}

# Find the flip-flops that no scan flop can replace
# A flop keeps a twin when a scan flop has the same clock edge and output sense and neither has a set or reset.
set twinless {}
foreach path $corner_libs(slow) {
  if {![string match *_SEQ_* [file tail $path]]} {
    continue
  }
  set file [open $path r]
  set cell ""
  set flops {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set flop($cell,pins) {}
      set flop($cell,functions) {}
      set flop($cell,async) 0
      continue
    }
    if {$cell eq ""} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
      lappend flop($cell,pins) $pin
    } elseif {[regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state inverse]} {
      lappend flops $cell
      set flop($cell,state) $state
    } elseif {[regexp {^\s*clocked_on\s*:\s*"([^"]*)"} $line -> edge]} {
      set flop($cell,edge) $edge
    } elseif {[regexp {^\s*next_state\s*:\s*"([^"]*)"} $line -> next]} {
      set flop($cell,inverts) [regexp {!D\M} $next]
    } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
      set flop($cell,async) 1
    } elseif {[regexp {^\s*function\s*:\s*"(\w+)"} $line -> function]} {
      lappend flop($cell,functions) $function
    }
  }
  close $file
  set scan_kinds {}
  foreach cell $flops {
    set output_state [expr {[lsearch -exact $flop($cell,functions) $flop($cell,state)] >= 0}]
    set sense [expr {$output_state ? $flop($cell,inverts) : !$flop($cell,inverts)}]
    set flop($cell,kind) "$flop($cell,edge)/$sense/$flop($cell,async)"
    if {"SE" in $flop($cell,pins) && "SI" in $flop($cell,pins)} {
      lappend scan_kinds $flop($cell,kind)
    }
  }
  foreach cell $flops {
    if {"SE" in $flop($cell,pins) || [matches_any $cell $platform(DONT_USE_CELLS)]} {
      continue
    }
    if {$flop($cell,kind) ni $scan_kinds} {
      regsub {_[A-Z]+$} $cell {_*} pattern
      lappend twinless $pattern
    }
  }
}
set twinless [lsort -unique $twinless]
puts "tech: flip-flops without a scan twin: $twinless"

# Keep the platform's list and add to it
set dont_use $platform(DONT_USE_CELLS)
foreach pattern [concat $twinless $dont_use_extra] {
  if {$pattern ni $dont_use} {
    lappend dont_use $pattern
  }
}
foreach pattern $platform(DONT_USE_CELLS) {
  if {$pattern ni $dont_use} {
    fail "the platform's don't-use pattern $pattern was dropped"
  }
}

# Classify the slow corner's cells
foreach path $corner_libs(slow) {
  read_liberty $path
}
set primary_tag $platform(PRIMARY_VT_TAG)
if {$hold_flavour ni $flavours} {
  fail "hold flavour $hold_flavour is not among $flavours"
}
regsub {VT$} $hold_flavour {} hold_tag
set clock_buffers {}
set clock_inverters {}
set hold_buffers {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[matches_any $name $dont_use]} {
    continue
  }
  set drive [drive_of $name]
  if {[string match *_$primary_tag $name] && $drive >= $clock_min_drive} {
    if {[$cell is_buffer]} {
      lappend clock_buffers $name
    } elseif {[$cell is_inverter]} {
      lappend clock_inverters $name
    }
  }
  if {[string match *_$hold_tag $name] && [$cell is_buffer] && $drive <= $hold_max_drive} {
    lappend hold_buffers $name
  }
}
set by_drive {apply {{a b} {expr {[drive_of $a] < [drive_of $b] ? -1 : ([drive_of $a] > [drive_of $b] ? 1 : [string compare $a $b])}}}}
set clock_buffers [lsort -command $by_drive $clock_buffers]
set clock_inverters [lsort -command $by_drive $clock_inverters]
set hold_buffers [lsort -command $by_drive $hold_buffers]
foreach list {clock_buffers clock_inverters hold_buffers} {
  if {![llength [set $list]]} {
    fail "no cell qualifies for $list"
  }
  puts "tech: $list: [set $list]"
}

# Check ties, taps and fillers against the LEF classes
set tie_high [lindex $platform(TIEHI_CELL_AND_PORT) 0]
set tie_low [lindex $platform(TIELO_CELL_AND_PORT) 0]
foreach {cell class} [list $tie_high CORE_TIEHIGH $tie_low CORE_TIELOW $platform(TAP_CELL_NAME) CORE_WELLTAP] {
  if {![info exists lef_class($cell)] || $lef_class($cell) ne $class} {
    fail "$cell is no $class in the LEF"
  }
}
# Keep the fillers of every flavour, because a row keeps the implant of the cells around it
# The route stages place exactly this list.
set fillers {}
foreach cell $platform(FILL_CELLS) {
  if {![info exists lef_class($cell)] || $lef_class($cell) ne "CORE_SPACER"} {
    fail "filler $cell is no CORE_SPACER in the LEF"
  }
  lappend fillers $cell
}
foreach flavour $flavours {
  set tag [string map {VT {}} $flavour]
  if {![llength [lsearch -all -glob $fillers *_$tag]]} {
    fail "no $flavour filler in the platform's list"
  }
}
puts "tech: ties $tie_high $tie_low, tap $platform(TAP_CELL_NAME), fillers $fillers"

# Scale the platform's wire RC
set file [open [file join $platform_dir setRC.tcl] r]
set rc_text [read $file]
close $file
set rc_lines {}
set scaled {}
foreach line [split $rc_text "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
    set key $layer
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> key resistance capacitance]} {
  } else {
    if {[regexp {^\s*set_layer_rc\s+-via} $line]} {
      lappend rc_lines [string trim $line]
    }
    continue
  }
  set factors {1.0 1.0}
  if {[dict exists $rc_factors $key]} {
    set factors [dict get $rc_factors $key]
    lappend scaled $key
  }
  lassign $factors resistance_factor capacitance_factor
  if {$resistance_factor < 1.0 || $capacitance_factor < 1.0} {
    fail "RC factor for $key below 1 ($factors) would loosen the platform's value"
  }
  set resistance [format %.5e [expr {$resistance * $resistance_factor}]]
  set capacitance [format %.5e [expr {$capacitance * $capacitance_factor}]]
  if {$key in {signal clock}} {
    lappend rc_lines "set_wire_rc -$key -resistance $resistance -capacitance $capacitance"
  } else {
    lappend rc_lines "set_layer_rc -layer $key -resistance $resistance -capacitance $capacitance"
  }
  set rc($key) [list $resistance $capacitance]
}
foreach key [dict keys $rc_factors] {
  if {$key ni $scaled} {
    fail "setRC.tcl gives no value for $key"
  }
}

# Write the Tcl set-up
set margins {}
foreach stage {floorplan place cts grt route final} {
  if {![dict exists $setup_margins $stage]} {
    fail "no setup margin for stage $stage"
  }
  dict set margins $stage [dict get $setup_margins $stage]
}
set values [dict create \
  flavours $flavours \
  dont_use_cells $dont_use \
  clock_buffers $clock_buffers \
  clock_inverters $clock_inverters \
  hold_buffers $hold_buffers \
  tie_high [list $tie_high [lindex $platform(TIEHI_CELL_AND_PORT) 1]] \
  tie_low [list $tie_low [lindex $platform(TIELO_CELL_AND_PORT) 1]] \
  tap_cell $platform(TAP_CELL_NAME) \
  fill_cells $fillers \
  site $platform(PLACE_SITE) \
  technology_lef $platform(TECH_LEF) \
  cell_lefs $cell_lefs \
  sram_lefs $sram_lefs \
  sram_libs $sram_libs \
  gds_files $platform(GDS_FILES) \
  slow_libs $corner_libs(slow) \
  slow_flop_lib [lindex $platform(WC_NLDM_DFF_LIB_FILE) 0] \
  fast_libs $corner_libs(fast) \
  typical_libs $corner_libs(typical) \
  slow_condition "$platform(WC_VOLTAGE) V $platform(WC_TEMPERATURE)" \
  fast_condition "$platform(BC_VOLTAGE) V $platform(BC_TEMPERATURE)" \
  slvt_max_pct $slvt_max_pct \
  set_rc_tcl [file join $tech_dir set_rc.tcl]]
set tcl_text "# Generated from the installed platform by flow/tech/generate.tcl\n"
dict for {key value} $values {
  append tcl_text "set ::tech($key) [list $value]\n"
}
dict for {stage margin} $margins {
  append tcl_text "set ::tech(setup_margin,$stage) $margin\n"
}
write_if_changed [file join $tech_dir tech.tcl] $tcl_text

# Write the make set-up
set mk_text "# Generated from the installed platform by flow/tech/generate.tcl\n"
dict for {key value} $values {
  append mk_text "TECH_[string toupper $key] := [join $value]\n"
}
dict for {stage margin} $margins {
  append mk_text "TECH_SETUP_MARGIN_[string toupper $stage] := $margin\n"
}
write_if_changed [file join $tech_dir tech.mk] $mk_text

# Write the wire RC
set rc_text "# Wire RC before routing, generated by flow/tech/generate.tcl\n[join $rc_lines \n]\n"
write_if_changed [file join $tech_dir set_rc.tcl] $rc_text

write_if_changed [file join $tech_dir inputs.txt] "[join $inputs \n]\n"
puts "tech: done"
