# Bank tree by clock-gate domain

# SRAM clock arrivals against the registers' mean (ps, SS)
# The directory ways' read paths feed the tag compare within the cycle and had the least setup slack into the
# bank's registers (39 to 96 ps before repair), while their address and write paths had over 200 ps and every
# SRAM input needs about 50 ps of hold. Hung 30 to 60 ps after the mean, the ways missed hold at their inputs by
# 28 to 48 ps and the hold queue by 79 ps, so the ways are clocked before the mean and the hold queue with it.
set sram_clock_offset [dict create]
foreach inst [instances_of_master fakeram7_256x34] {
  dict set sram_clock_offset [$inst getName] -20.0
}
foreach inst [instances_of_master fakeram_256x128] {
  dict set sram_clock_offset [$inst getName] 0.0
}
