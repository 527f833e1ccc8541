# Names outside the module hierarchy

# Escape the dividers in instance and net names that no kept module instance accounts for
# Timing repair names a clone after the flat name of its original (clone_1_u_a/u_b/u_c) and puts it in the top
# module. read_spef walks such a name through the module instances, finds no u_a and drops the net (STA-1648,
# STA-1650). The escaped form, which the clock tree builder already uses, is looked up whole, and write_verilog
# writes both forms alike.
proc escape_flat_dividers { } {
  set block [ord::get_db_block]
  set scopes [dict create]
  foreach modinst [$block getModInsts] {
    dict set scopes [$modinst getHierarchicalName] 1
  }

  set counts {}
  foreach kind {Inst Net} {
    set renamed 0
    foreach object [$block get${kind}s] {
      set name [$object getName]
      if { ![regexp {(^|[^\\])/} $name] } {
        continue
      }

      # Keep the leading parts that name module instances
      set parts [lmap part [split [string map {\\/ \x01} $name] /] {string map {\x01 \\/} $part}]
      set depth 0
      while { $depth < [llength $parts] - 1
              && [dict exists $scopes [join [lrange $parts 0 $depth] /]] } {
        incr depth
      }
      if { $depth == [llength $parts] - 1 } {
        continue
      }

      # Escape the dividers of the rest
      set escaped [join [lrange $parts $depth end] \\/]
      set new_name [join [concat [lrange $parts 0 [expr {$depth - 1}]] [list $escaped]] /]
      if { [$block find$kind $new_name] != "NULL" } {
        error "cannot rename $name to $new_name, which is taken"
      }
      $object rename $new_name
      incr renamed
    }
    lappend counts $renamed
  }
  return $counts
}
