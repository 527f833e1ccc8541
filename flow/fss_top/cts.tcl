# Top clock-tree settings

# Delay the leaves whose port registers the tree clocks early, so that each register at a port lies near the
# clock's mean arrival
# The builder's H-tree reached the merge unit's egress registers at the east edge through a branch two buffers
# shorter than the rest: on the tree's estimate they arrived 28 ps before the mean (up to 48 ps), and after routing
# 53 ps before it (up to 82 ps), where sign-off holds each port register within 50 ps (run top-closure). Routing
# made them earlier still against the rest, so the tree aims at 15 ps and the global-route stage adds a buffer
# where its route still reads a leaf early.
source [file join flow scripts port_clock.tcl]

# Feed the branches that hang late from far tree buffers through chains of their own from the root
# The builder's branch points stand in the hub between the banks, and the registers of the narrow channels at the
# die's west and east edges hung from them through a path that ran up and down the hub and then a 150 to 180 um
# wire across a bank: at run slot-turns the ingress port registers at the west edge arrived up to +95.7 ps after
# the mean, 388 of 1,284 port registers more than 50 ps off it, and hold repair of their inputs then overflowed
# the west channel at global routing. No tree net within the balancing step's reach was early enough for them.
source [file join flow scripts clock_feed.tcl]
set fed 0
foreach clock_port {clk hclk} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  incr fed [feed_far_late_branches $clock_net $clock_balance_tolerance 80.0 60.0 $root_buffer clkfeed_$clock_port \
    {estimate_parasitics -placement}]
}
if { $fed > 0 } {
  detailed_placement -max_displacement {150 100}
  estimate_parasitics -placement
}

set added [delay_early_port_leaves clk slow 15.0 25.0 3 $clock_buffer {estimate_parasitics -placement}]
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement
lassign [port_register_spread clk slow 50.0] worst worst_pin over count mean
step [format "%d port-register delay buffers; port registers of clk: worst %+.1f ps from the mean of %.1f ps \
  at %s, %d of %d more than 50 ps" $added $worst $mean $worst_pin $over $count]
