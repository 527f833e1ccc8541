# A hardened block's internal clock latency
# Sourced by the placement settings of a level with blocks, which time the blocks' clock pins early by it while
# clocks are ideal, and by the clock-tree stage, which hangs the blocks' clock pins on the tree by it.

# A block's internal clock latency at the slow corner, from its view: the late one, or with "min" the early one
proc block_clock_latency { master { which max } } {
  set stream [open $::build/$master/${master}_slow.lib]
  set liberty [read $stream]
  close $stream
  set pattern $which
  append pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  if { ![regexp -start [string first {pin("clk")} $liberty] $pattern $liberty -> latency] } {
    error "the view of $master gives no $which clock latency"
  }
  return $latency
}
