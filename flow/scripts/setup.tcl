# Physical design set-up

set level $::env(LEVEL)
set build $::env(BUILD)
set work $build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
file mkdir $work/reports

# Read the generated technology set-up
source $build/tech/tech.tcl
set lef_files [concat [list $::tech(technology_lef)] $::tech(cell_lefs) $::tech(sram_lefs)]
foreach corner {slow fast typical} {
  set lib_files($corner) $::tech(${corner}_libs)
}

# Read the level's own settings, which make writes from flow/LEVEL/block.mk
source $work/block.tcl

# Add the views of the hardened blocks that the level places
foreach child $level_blocks {
  lappend lef_files $build/$child/$child.lef
  foreach corner {slow fast typical} {
    lappend lib_files($corner) $build/$child/${child}_$corner.lib
  }
}

set dont_use_cells $::tech(dont_use_cells)
set tap_cell $::tech(tap_cell)
set tie_low $::tech(tie_low)
set tie_high $::tech(tie_high)
set site $::tech(site)

# Placement settings
set place_density 0.60
set setup_margin $::tech(setup_margin,place)
set max_fanout 24

# Read the layout views
proc read_layout_views { } {
  foreach lef $::lef_files {
    read_lef $lef
  }
}

# Read the libraries of the timed corners
proc read_libraries { corners } {
  source $::platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Apply the pre-route wire model
proc set_wire_model { } {
  source $::build/tech/set_rc.tcl
}

# Report progress with a time stamp
proc step { text } {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

# Mirror cells where that shortens their nets, in database order
# This stands in for optimize_mirroring, which visits its candidates in an order that follows memory addresses and
# also flips cells whose nets keep their length, so two runs on one database mirrored different cells.
proc mirror_cells { } {
  set block [ord::get_db_block]
  set skipped [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 100 } {
      dict set skipped [$net getName] 1
    }
  }
  array set flip {R0 MY MY R0 MX R180 R180 MX}
  set mirrored 0
  set shortened 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || ![$inst isCore] || ![info exists flip([$inst getOrient])] } {
      continue
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![dict exists $skipped [$net getName]] } {
        dict set nets [$net getName] $net
      }
    }
    if { [dict size $nets] == 0 } {
      continue
    }
    set before 0
    dict for {name net} $nets {
      set box [$net getTermBBox]
      incr before [expr {[$box dx] + [$box dy]}]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient $flip($orient)
    set after 0
    dict for {name net} $nets {
      set box [$net getTermBBox]
      incr after [expr {[$box dx] + [$box dy]}]
    }
    if { $after < $before } {
      incr mirrored
      incr shortened [expr {$before - $after}]
    } else {
      $inst setLocationOrient $orient
    }
  }
  step [format "%d cells mirrored, nets %.1f um shorter" $mirrored [ord::dbu_to_microns $shortened]]
}

# Find instances by master name or class, in name order
proc instances_of_master { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc instances_of_class { class } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == $class } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Place a macro on the site and row grid, with its M4 pins on the M4 tracks
proc place_macro_on_grid { inst x y orient } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set master [$inst getMaster]
  set x_dbu [expr {[$core xMin] + $site_width * int(round(([ord::microns_to_dbu $x] - [$core xMin]) / double($site_width)))}]
  set y_dbu [ord::microns_to_dbu $y]

  # Find the height of an M4 pin above the macro's lower edge in this orientation
  set pin_offset {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == "M4" } {
          set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
      break
    }
    if { $pin_offset != {} } {
      break
    }
  }
  if { $pin_offset != {} && $orient in {MX R180} } {
    set pin_offset [expr {[$master getHeight] - $pin_offset}]
  }

  # Take the nearest row whose position puts that pin on a track
  set best {}
  if { $pin_offset != {} } {
    set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set track_origin [lindex $grid 0]
    set track_pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set row [expr {int(round(($y_dbu - [$core yMin]) / double($row_height)))}]
    for { set step 0 } { $step < 40 && $best == {} } { incr step } {
      foreach candidate [list [expr {$row - $step}] [expr {$row + $step}]] {
        set position [expr {[$core yMin] + $candidate * $row_height}]
        if { $position < [$core yMin] || $position + [$master getHeight] > [$core yMax] } {
          continue
        }
        if { ($position + $pin_offset - $track_origin) % $track_pitch == 0 } {
          set best $position
          break
        }
      }
    }
  }
  if { $best == {} } {
    set best [expr {[$core yMin] + $row_height * int(round(($y_dbu - [$core yMin]) / double($row_height)))}]
  }
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x_dbu] [ord::dbu_to_microns $best]] \
    -orientation $orient -exact
}

# Find ports by name pattern, in bit order
proc ports_matching { args } {
  set found {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] && [$bterm getSigType] != "POWER"
           && [$bterm getSigType] != "GROUND" } {
        lappend found [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $found]
}

# Write the outline, utilization and macro placement
proc report_floorplan { file } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set area(cells) 0
  set area(taps) 0
  set area(macros) 0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    switch -glob -- [$master getType] {
      BLOCK { set kind macros }
      CORE_WELLTAP { set kind taps }
      default { set kind cells }
    }
    set area($kind) [expr {$area($kind) + $size}]
    if { $kind == "cells" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
      incr flavour($vt)
    }
  }
  set cell_count [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
  set stream [open $file w]
  puts $stream [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $stream [format "core_um %.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
  foreach kind {cells taps macros} {
    puts $stream [format "area_%s_um2 %.1f" $kind $area($kind)]
  }
  puts $stream [format "utilization_pct %.1f" \
    [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
  puts $stream "cells $cell_count"
  foreach vt {L R SL} {
    puts $stream [format "cells_%svt_pct %.1f" [string tolower $vt] [expr {100.0 * $flavour($vt) / max(1, $cell_count)}]]
  }
  foreach inst [instances_of_class BLOCK] {
    set box [$inst getBBox]
    puts $stream [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  close $stream
}
