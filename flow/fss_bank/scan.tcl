# Bank scan chains

# Chains are cut in bands from south to north and start and end on the east edge
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
}
set scan_pin_edge east
set scan_lane_width 6.0
set first_stage_pattern {*stage1*}
