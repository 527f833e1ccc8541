# Top scan chains

# The top's own chains: three on clk cut in bands from west to east, one on hclk, all ending on the south edge
set scan_chains {
  {clk scan_in[16] scan_out[16]}
  {clk scan_in[17] scan_out[17]}
  {clk scan_in[18] scan_out[18]}
  {hclk scan_in[19] scan_out[19]}
}
set scan_pin_edge south
set scan_lane_width 6.0
set first_stage_pattern {*stage1*}
