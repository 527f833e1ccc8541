# Top clock-tree settings

# Report the port registers' spread about the clock's mean
# The top's trunk (flow/fss_top/trunk.tcl) puts the input-port registers on taps of their own, aimed ahead of the
# mean, and every other branch at the mean, so their leaves are not delayed here: delaying early port leaves, as
# this stage did for the builder's tree, would undo the lead.
source [file join flow scripts port_clock.tcl]
lassign [port_register_spread clk slow 50.0] worst worst_pin over count mean
step [format "port registers of clk: worst %+.1f ps from the mean of %.1f ps at %s, %d of %d more than 50 ps" \
  $worst $mean $worst_pin $over $count]
