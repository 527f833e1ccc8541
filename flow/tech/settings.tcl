# Technology set-up choices

# Threshold-voltage flavours, primary first
# The primary flavour gives the flip-flops, the clock tree, ties, taps and fillers.
set flavours {LVT RVT SLVT}

# Largest share of SLVT cells in a netlist, in percent
set slvt_max_pct 35

# SRAMs of the design, by kit name
set srams {fakeram7_256x34 fakeram_256x128 fakeram7_128x64 fakeram7_64x256}

# Cells kept from synthesis and repair beyond the platform's list
# Flip-flops without a scan twin are found in Liberty and added as well.
set dont_use_extra {}

# Smallest drive of a clock-tree buffer or inverter
set clock_min_drive 4

# Hold-fix buffers, from the slowest flavour in the list
set hold_flavour RVT
set hold_max_drive 4

# Wire RC before routing, as factors on the platform's values (resistance, capacitance)
# A factor below 1 would loosen the platform's estimate and is refused.
# The bank's first routed pass (commit 9a56043) extracted 1.26 times the placement estimate's capacitance on
# its nets over 20 um, so every capacitance takes that factor. Only the total over all layers was measured;
# the layers take the same factor, and resistance was not compared.
set rc_factors {
  M2 {1.00 1.26}
  M3 {1.00 1.26}
  M4 {1.00 1.26}
  M5 {1.00 1.26}
  M6 {1.00 1.26}
  M7 {1.00 1.26}
  signal {1.00 1.26}
  clock {1.00 1.26}
}

# Setup margin of each stage in ps, derived in the flow guide
set setup_margins {
  floorplan 150
  place 80
  cts 50
  grt 45
  route 30
  final 25
}
