# Top clock-tree settings

# Delay the leaves whose port registers the tree clocks early, so that each register at a port lies near the
# clock's mean arrival
# The builder's H-tree reached the merge unit's egress registers at the east edge through a branch two buffers
# shorter than the rest: on the tree's estimate they arrived 28 ps before the mean (up to 48 ps), and after routing
# 53 ps before it (up to 82 ps), where sign-off holds each port register within 50 ps (run top-closure). Routing
# made them earlier still against the rest, so the tree aims at 15 ps and the global-route stage adds a buffer
# where its route still reads a leaf early.
source [file join flow scripts port_clock.tcl]
set added [delay_early_port_leaves clk slow 15.0 25.0 3 $clock_buffer {estimate_parasitics -placement}]
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement
lassign [port_register_spread clk slow 50.0] worst worst_pin over count mean
step [format "%d port-register delay buffers; port registers of clk: worst %+.1f ps from the mean of %.1f ps \
  at %s, %d of %d more than 50 ps" $added $worst $mean $worst_pin $over $count]
