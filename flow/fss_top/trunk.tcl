# Top clock-trunk settings
#
# The tree stage builds the top's clock as a designed trunk (flow/scripts/trunk.tcl) rather than the builder's
# H-tree: equal stages of one buffer from the root at the die centre to taps of about 300 registers in the west
# region, the hub and the east region, to the clock gates' groups and to the four banks' pins, each bank aimed by
# its view's latency. Run record "Designed clock trunk at the top, third trial" gives its figures against the
# builder's tree.

# The functional clock, and the AHB clock, which gets a local tree only
set trunk_clock clk
set trunk_local_clocks {hclk}

# Scan, test and reset inputs, whose registers stay at the mean
# Their paths are timed in shift mode or are reset paths; a lead would only take setup from the registers' own
# paths.
set trunk_unled_ports {scan_* test_mode rst_n hresetn}

# Lead of the input-port registers at FF (ps)
# Sign-off's input budgets have a minimum of 0 from the clock's mean, so a register clocked later than the mean by
# its tree's spread, with the early derate and the 10 ps hold margin, needs hold buffers on its port's net (the
# link inputs of the second trunk trial). Aimed at FF, where those inputs' hold is checked, 8 ps kept 4.9 to 8.3 ps
# at FF and 11.4 to 21.5 ps at SS in run trunk-3, with the worst port register 22.9 ps before the mean at SS
# against sign-off's 50 ps; a lead set at SS kept a third of itself or less at FF.
set trunk_port_lead 8.0

# Stages of one buffer from the root to each tap
# The farthest tap sets the wire a stage: seven stages of BUFx16f gave 47.9 um and 33.5 ps at SS a stage on the
# top's floorplan (run trunk-3).
set trunk_stages 7
