# Flow state synchronizer, top level with four fss_bank partitions.
kind = "block"
kit = "asap7"

# Planned size about 33,000 cells of the top's own, as measured at the first synthesis against the
# first estimate of 17,000; the ceiling is set at twice that.
cells = 66000

[limits]
# The 3% static drop is shared between the levels: 2.0% at the top.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Crossings between clk and hclk, and the asynchronous resets, within one core period.
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Parser, west edge
[[timing.port]]
name = "prs*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# State engine, east edge
[[timing.port]]
name = "ins_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "egr*"
modes = ["func"]
output_ns = [0.0, 0.45]

# Cluster link, north edge
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# AHB-Lite, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan data at the tester, 20% of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

# Throughput and latency from the testbench, printed as FIGURE lines
[[goal]]
figure = "bench_pair_rate"
min = 1980

[[goal]]
figure = "bench_bank_rate"
min = 990

[[goal]]
figure = "bench_pass_latency"
max = 12

# A bank's held backlog drains at one descriptor per cycle when egress has room
[[goal]]
figure = "bench_release_rate"
min = 950

# Outline of four banks, the west, hub and east regions and the spine, about 2:1 (430.7 x 214.7 um at the RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 95000
