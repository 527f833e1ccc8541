# Top placement settings

# Let legalization move repair buffers off the banks
# A long-wire buffer halfway along a net across a bank stands up to 48 um from the nearest row, beyond the
# legalizer's default reach of 27 um (DPL-0036 at the first top build with the deeper release queues).
set place_max_displacement {150 100}

# Time each bank's clock pin early by the bank's internal clock latency while clocks are ideal
# The clock tree stage feeds each bank's clock pin early by the bank's internal tree latency (its view's
# max_clock_tree_path), so that the bank's registers are clocked with the top's. With propagated clocks, OpenSTA
# launches a bank's outputs at the pin's arrival plus that latency plus the view's arc, and captures its inputs at
# the pin's arrival less the view's setup. With ideal clocks it launches at the pin's latency plus the arc alone,
# and captures at the pin's latency less the view's min_clock_tree_path. With the settings below, the capture of
# paths into a bank lands where the tree puts it (the whole latency before the edge), but paths out of a bank are
# launched the whole latency (about 260 ps) earlier than the tree launches them, so placement reads them
# optimistically and the stages after the tree time them as built. A late latency of 0, which launches them as
# the tree does, placed this netlist at -234.9 ps and ended the tree stage at -209.5 ps with a TNS of -17,949 ps,
# against -151.1 ps and -577 ps with the settings below, on port-output and link-input paths as well as bank
# crossings, so the settings stay.
source flow/scripts/block_latency.tcl
set bank_latency [block_clock_latency fss_bank]
set bank_latency_min [block_clock_latency fss_bank min]
set_clock_latency -max [expr {-$bank_latency}] [get_pins u_bank*/clk]
set_clock_latency -min [expr {$bank_latency_min - $bank_latency}] [get_pins u_bank*/clk]
step [format "bank clock pins timed %.1f ps early, less the view's %.1f ps at capture, while clocks are ideal" \
  $bank_latency $bank_latency_min]

# Gather a queue and the combinational logic after it into a box of the hub
# roots: patterns of the queue's instances; cone: pattern of the logic after it that joins the box (buffers that
# timing-driven placement added join too); taken: dict of instances that an earlier box holds, which this one leaves.
# The box is as wide as given and as tall as half density needs; it is centred on centre_x, and stands above
# edge_y (side north) or below it (side south), or is centred on it (side centre). Returns the box's far edge in y
# and the updated taken dict.
proc gather_cells { label roots cone centre_x edge_y side width taken } {
  set block [ord::get_db_block]

  # The queue, and the logic that its outputs reach before a register or a bank pin
  set gathered [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set root 0
    foreach pattern $roots {
      if { [string match $pattern $name] } {
        set root 1
      }
    }
    if { $root && ![dict exists $taken $name] } {
      dict set gathered $name $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  if { [dict size $gathered] == 0 } {
    error "no instance of $label to gather"
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [string map {\\ {}} [$inst getName]]
      if { ![$iterm isInputSignal] || [dict exists $gathered $name] || [dict exists $taken $name]
           || [$master isSequential] || [$master isBlock] } {
        continue
      }
      if { ![string match $cone $name] && ![string match BUF* [$master getName]] } {
        continue
      }
      dict set gathered $name $inst
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }

  # Lay them out in rows of the box at half density, in their placed order, and leave the rest to legalization
  set area 0.0
  set cells {}
  dict for {name inst} $gathered {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lassign [$inst getLocation] x y
    lappend cells [list $inst $x $y]
    dict set taken $name $inst
  }
  set width [expr {min($width, sqrt(2.0 * $area))}]
  set height [expr {2.0 * $area / $width}]
  switch $side {
    north { set bottom_um $edge_y ; set far [expr {$edge_y + $height}] }
    south { set bottom_um [expr {$edge_y - $height}] ; set far $bottom_um }
    centre { set bottom_um [expr {$edge_y - $height / 2}] ; set far [list $bottom_um [expr {$bottom_um + $height}]] }
  }
  set left [ord::microns_to_dbu [expr {$centre_x - $width / 2}]]
  set right [expr {$left + [ord::microns_to_dbu $width]}]
  set bottom [ord::microns_to_dbu $bottom_um]
  set row_height [expr {2 * [[[lindex $cells 0 0] getMaster] getHeight]}]
  set x $left
  set y $bottom
  foreach cell [lsort -integer -index 2 [lsort -integer -index 1 $cells]] {
    set inst [lindex $cell 0]
    set cell_width [[$inst getMaster] getWidth]
    if { $x + 2 * $cell_width > $right } {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    incr x [expr {2 * $cell_width}]
  }
  step [format "%s: %d cells gathered in %.1f x %.1f um at (%.1f, %.1f)" $label [dict size $gathered] \
    $width $height $centre_x [expr {$bottom_um + $height / 2}]]
  return [list $far $taken]
}

# Gather the install queue and its head logic at the die centre, between the four banks' install pins
# Left to the placer, the install queue sat beside the install port in the east region, and the path from its read
# slot through the head's hash to the banks crossed 215 um of die twice (-133 ps after the tree at the first pass).
# Gathered with its head logic, that path met timing after placement. The crossing from the port register into the
# queue is a whole cycle of its own. A fence did not serve: timing-driven global placement stopped on a driver
# inside it (RSZ-2008), and diverged (GPL-0305) once the scan flops were in it.
# The crossbar queues are left to the placer. The second pass failed setup by 60.6 ps at sign-off from the stream 0
# crossbar queue's read slots through the head's hash and the bank select to the banks: the placer had spread that
# queue's 1,188 entry registers along the west channel towards the stream 0 ingress, pulled by their 1,140 write
# nets against 190 read nets. In trials on this pass's global placement, with the banks' latency as above, a global
# route of three rounds after placement left a total overflow of 28,300 with only the install queue gathered (placed
# WNS +35.0 ps), 65,100 with both crossbar queues gathered beside it in the hub, mostly on M2, M4 and M6 in the
# hub, and 147,000 with the stream 0 queue gathered at the hub end of the west channel (placed WNS -3.3 ps).
proc after_global_placement { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  gather_cells "install queue and head" {u_install/u_queue/* u_install/credit*} {u_install/*} $centre_x $centre_y \
    centre 30.0 [dict create]
  release_rows $::merge_rows
  hold_crossings_in_hub
}

# Move the logic between two banks into the hub
# Global placement left the crossbar's selection of the banks' busy and slots-low flags at the die's east edge, at
# the mouth of the channel between banks 1 and 3, 180 um from both ends of its paths from bank 1's in_busy to every
# bank's in_valid; they read -172.5 ps after the tree. With ideal clocks these paths are timed about 260 ps
# optimistically (above), so timing-driven placement gives them no weight. Each cell on a path from a bank's output
# to a bank's input that stands outside the hub, the columns between the banks, is moved to the hub's nearest
# edge, and legalization and repair settle it there.
proc hold_crossings_in_hub { } {
  set block [ord::get_db_block]
  set banks [get_cells u_bank*]
  set hub_left {}
  set hub_right {}
  foreach bank $banks {
    set box [[sta::sta_to_db_inst $bank] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set die [$block getDieArea]
    if { $centre < ([$die xMin] + [$die xMax]) / 2 } {
      set hub_left [expr {$hub_left == {} ? [$box xMax] : max($hub_left, [$box xMax])}]
    } else {
      set hub_right [expr {$hub_right == {} ? [$box xMin] : min($hub_right, [$box xMin])}]
    }
  }
  if { $hub_left == {} || $hub_right == {} } {
    error "no bank on one side of the hub"
  }

  # Paths from a bank's output pin to a bank's input pin
  set outputs [get_pins -of_objects $banks -filter "direction == output"]
  set inputs [get_pins -of_objects $banks -filter "direction == input"]
  set paths [find_timing_paths -path_delay max -through $outputs -to $inputs -group_path_count 100000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint]
  if { [llength $paths] == 0 } {
    error "no path from a bank's output to a bank's input"
  }
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if { [$master isBlock] || [$master getType] != "CORE" || [$inst isFixed] } {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }

  # Move the cells outside the hub to its nearest edge
  set moved 0
  set distance 0
  dict for {name inst} $cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if { $x < $hub_left } {
      incr distance [expr {$hub_left - $x}]
      $inst setLocation $hub_left $y
      incr moved
    } elseif { $x + $width > $hub_right } {
      incr distance [expr {$x + $width - $hub_right}]
      $inst setLocation [expr {$hub_right - $width}] $y
      incr moved
    }
  }
  step [format "bank-to-bank logic: %d paths, %d cells, %d moved into the hub (x %.1f to %.1f um), %.1f um on average" \
    [llength $paths] [dict size $cells] $moved [ord::dbu_to_microns $hub_left] [ord::dbu_to_microns $hub_right] \
    [expr {$moved > 0 ? [ord::dbu_to_microns $distance] / $moved : 0.0}]]
}

# Put the merge registers and their clock gates in rows across the hub before global placement
# The specification puts the merge register in the hub and the egress register at the east edge. Left to the
# placer, the merge registers sat beside the egress registers at the east edge (mean x 431 um), about 170 um from
# the release queues and the banks that feed them, and at the first global route of the run with the release queues
# a release queue's read slot reached a merge register at -129.9 ps and a bank's output reached the merge's clock
# gate at -88.2 ps after the tree. Gathered into a 17 um square after global placement, 200-bit buses from four
# banks and four release queues converged on it, and the placement's congestion route ran past 22 extra
# iterations. Here the registers and gates are fixed before global placement in every other row of a band as wide as the hub
# less its margins, on every other site, so that the placer puts the selection logic and the release queues around
# them and the buses spread over the hub's width; they are released again after global placement.
# pattern: the cells' names; centre_x, top_y: the band's centre and top edge (um); width: the band's width (um).
# Returns the fixed instances.
proc fix_in_rows { label pattern centre_x top_y width } {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend cells [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  if { [llength $cells] == 0 } {
    error "no instance of $label to place in rows"
  }
  set cells [lsort -dictionary -index 0 $cells]
  set left [ord::microns_to_dbu [expr {$centre_x - $width / 2}]]
  set right [ord::microns_to_dbu [expr {$centre_x + $width / 2}]]
  set top [ord::microns_to_dbu $top_y]

  # Rows that span the band, from the top down
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] <= $left && [$box xMax] >= $right && [$box yMax] <= $top } {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set fixed {}
  set next 0
  set used 0
  foreach entry $rows {
    if { $next >= [llength $cells] } {
      break
    }
    incr used
    if { $used % 2 == 0 } {
      continue
    }
    set row [lindex $entry 1]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (($left - $row_x + $site_width - 1) / $site_width) * $site_width}]
    while { $next < [llength $cells] } {
      set inst [lindex $cells $next 1]
      set cell_width [[$inst getMaster] getWidth]
      if { $x + $cell_width > $right } {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend fixed $inst
      set x [expr {$x + 2 * $site_width * (($cell_width + $site_width - 1) / $site_width)}]
      incr next
    }
  }
  if { $next < [llength $cells] } {
    error "$label: [expr {[llength $cells] - $next}] of [llength $cells] cells found no room in the band"
  }
  step [format "%s: %d cells fixed in %d rows of a %.1f um band below y %.1f um" $label [llength $fixed] \
    [expr {($used + 1) / 2}] $width $top_y]
  return $fixed
}

# Release the cells fixed in rows, for legalization and repair
proc release_rows { cells } {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# The merge band lies in the hub below the install queue's box (about 21 um square at the die centre), beside the
# release queues, which the run before it placed at a mean y of 84 um
set merge_die [[ord::get_db_block] getDieArea]
set merge_rows [fix_in_rows "merge registers and clock gates" {u_merge/g_stream*} \
  [ord::dbu_to_microns [expr {([$merge_die xMin] + [$merge_die xMax]) / 2}]] \
  [expr {[ord::dbu_to_microns [expr {([$merge_die yMin] + [$merge_die yMax]) / 2}]] - 12.0}] 64.0]
