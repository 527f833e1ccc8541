# Technology set-up choices

# Threshold-voltage flavours, primary first
# The primary flavour gives the flip-flops, the clock tree, ties, taps and fillers.
set flavours {LVT RVT SLVT}

# Largest share of SLVT cells in a netlist, in percent
set slvt_max_pct 35

# Cells kept from synthesis and repair beyond the platform's list
# Flip-flops without a scan twin are found in Liberty and added as well.
set dont_use_extra {}

# Smallest drive of a clock-tree buffer or inverter
set clock_min_drive 4

# Hold-fix buffers, from the slowest flavour in the list
set hold_flavour RVT
set hold_max_drive 4

# Wire RC before routing, as factors on the platform's values (resistance, capacitance)
# The factors are fitted to a routed level's extraction, as the flow guide's section "Wire RC before routing"
# derives them. A factor below 1 would loosen the platform's estimate and is refused.
# The layer factors are fitted per layer on the last full run's extraction (run record "Wire RC by layer"); where a
# fit lies below the platform's value, the platform's is kept. The signal and clock factors serve the placement
# estimate only.
set rc_factors {
  M2 {1.00 1.00}
  M3 {1.00 1.14}
  M4 {1.00 1.07}
  M5 {1.00 1.15}
  M6 {1.00 1.13}
  M7 {1.00 1.27}
  signal {1.00 1.26}
  clock {1.00 1.26}
}

# Setup margin of each stage in ps, derived in the flow guide's section "Stage margins"
set setup_margins {
  floorplan 150
  place 80
  cts 50
  grt 45
  route 30
  final 25
}
