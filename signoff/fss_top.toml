# Flow state synchronizer, the top level with four hardened banks
include = "signoff/fss_top.limits.toml"
design = "design.json"

# A top of four partitions and over 30,000 cells of its own needs longer tool time-outs
patience = 4

[files]
synth = "build/fss_top/synth.v"
odb = "build/fss_top/final.odb"
gds = "build/fss_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/fss_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fss_top/shift.sdc"]

# SRAMs inside the banks, by their kit names
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

# SRAMs of the top, whose kit ships only an empty model
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The hardened bank, as its own flow writes it
[[macro]]
name = "fss_bank"
lef = "build/fss_bank/fss_bank.lef"
gds = "build/fss_bank/final.gds"
lib = { slow = "build/fss_bank/fss_bank_slow.lib", typical = "build/fss_bank/fss_bank_typical.lib", fast = "build/fss_bank/fss_bank_fast.lib" }

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and reach only two-flop synchronizers, rst_n in u_core_reset_sync on clk, hresetn in u_ahb.u_hreset_sync on hclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "while shifting, the synchronizers' first stages take scan data, so neither reset pin reaches a register"

# Core reset status into the AHB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_out"]
reason = "the synchronized core reset is sampled on hclk by u_ahb.u_core_status_sync, so the slave can end transfers with ERROR while the core is in reset"

# AHB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_slave.request", "u_ahb.u_regs.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer in the receiving domain"

# AHB bridge data, held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.address", "u_ahb.u_slave.write", "u_ahb.u_slave.write_data"]
reason = "address, direction and write data are held stable from before the request rises until the acknowledge returns, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_regs.read_data"]
reason = "read data is held stable from before the acknowledge rises until the request falls, and the slave takes it on the synchronized acknowledge"

# Scan data in functional use, where it carries nothing, at half the core period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.50]

# Functional ports in shift, at the tester's 20% of the shift period like the scan data
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan is swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched by location, so the RTL ties scan_out low and leaves scan_in open"

# Flip-chip bumps on M9: 16 um pads, each rail's bumps 50 um apart and the rails staggered by 25 um in x and y.
# Each point is the centre of a pad, where the grid runs an M9 strap of that rail.
[power]
sources.VDD = [
  ["M9", 15.0, 20.0], ["M9", 65.0, 20.0], ["M9", 115.0, 20.0], ["M9", 165.0, 20.0],
  ["M9", 215.0, 20.0], ["M9", 265.0, 20.0], ["M9", 315.0, 20.0], ["M9", 365.0, 20.0],
  ["M9", 415.0, 20.0], ["M9", 15.0, 70.0], ["M9", 65.0, 70.0], ["M9", 115.0, 70.0],
  ["M9", 165.0, 70.0], ["M9", 215.0, 70.0], ["M9", 265.0, 70.0], ["M9", 315.0, 70.0],
  ["M9", 365.0, 70.0], ["M9", 415.0, 70.0], ["M9", 15.0, 120.0], ["M9", 65.0, 120.0],
  ["M9", 115.0, 120.0], ["M9", 165.0, 120.0], ["M9", 215.0, 120.0], ["M9", 265.0, 120.0],
  ["M9", 315.0, 120.0], ["M9", 365.0, 120.0], ["M9", 415.0, 120.0], ["M9", 15.0, 170.0],
  ["M9", 65.0, 170.0], ["M9", 115.0, 170.0], ["M9", 165.0, 170.0], ["M9", 215.0, 170.0],
  ["M9", 265.0, 170.0], ["M9", 315.0, 170.0], ["M9", 365.0, 170.0], ["M9", 415.0, 170.0],
]
sources.VSS = [
  ["M9", 40.0, 45.0], ["M9", 90.0, 45.0], ["M9", 140.0, 45.0], ["M9", 190.0, 45.0],
  ["M9", 240.0, 45.0], ["M9", 290.0, 45.0], ["M9", 340.0, 45.0], ["M9", 390.0, 45.0],
  ["M9", 40.0, 95.0], ["M9", 90.0, 95.0], ["M9", 140.0, 95.0], ["M9", 190.0, 95.0],
  ["M9", 240.0, 95.0], ["M9", 290.0, 95.0], ["M9", 340.0, 95.0], ["M9", 390.0, 95.0],
  ["M9", 40.0, 145.0], ["M9", 90.0, 145.0], ["M9", 140.0, 145.0], ["M9", 190.0, 145.0],
  ["M9", 240.0, 145.0], ["M9", 290.0, 145.0], ["M9", 340.0, 145.0], ["M9", 390.0, 145.0],
  ["M9", 40.0, 195.0], ["M9", 90.0, 195.0], ["M9", 140.0, 195.0], ["M9", 190.0, 195.0],
  ["M9", 240.0, 195.0], ["M9", 290.0, 195.0], ["M9", 340.0, 195.0], ["M9", 390.0, 195.0],
]
