# Directory bank, the hardened partition placed four times in fss_top.
kind = "block"
kit = "asap7"

# Planned size about 23,000 cells; the ceiling is set at twice that.
cells = 46000

[limits]
# The 3% static drop is shared between the levels: 1.0% inside the bank.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeram_256x128 = 5.0

# Outline at 50% placed utilization: 141.3 x 96.1 um at the RTL freeze, with room for a few cells more.
[[goal]]
figure = "die_area_um2"
max = 13900
