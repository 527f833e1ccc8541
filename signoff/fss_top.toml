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

# Committed hand-off views against the ones that make handoff writes from this build
[[rebuilt]]
committed = "handoff/fss_top/*.lef"
built = "build/handoff/fss_top/*.lef"

[[rebuilt]]
committed = "handoff/fss_top/*.lib"
built = "build/handoff/fss_top/*.lib"

[[rebuilt]]
committed = "handoff/fss_top/*.sdc"
built = "build/handoff/fss_top/*.sdc"

[[rebuilt]]
committed = "handoff/fss_top/manifest.sha256"
built = "build/handoff/fss_top/manifest.sha256"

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

# Inputs that the design does not read, and outputs that it holds constant, as the interface specifies
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]",
  "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the slave decodes one 4 KB window from haddr[11:0], ignores hburst and hprot, and tells IDLE and BUSY apart from a transfer by htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["ins_data[110]", "ins_data[111]", "ins_data[112]", "ins_data[113]", "ins_data[114]", "ins_data[115]",
  "ins_data[116]", "ins_data[117]", "ins_data[118]", "ins_data[119]", "ins_data[120]", "ins_data[121]",
  "ins_data[122]", "ins_data[123]", "ins_data[124]", "ins_data[125]", "ins_data[126]", "ins_data[127]",
  "link_rx_data[120]", "link_rx_data[121]", "link_rx_data[122]", "link_rx_data[123]", "link_rx_data[124]",
  "link_rx_data[125]"]
reason = "bits 127:110 of an install message and bits 125:120 of a link response are ignored by the message formats"

[[allow]]
what = "constant_output"
names = ["link_tx_data[125]", "link_tx_data[126]", "link_tx_data[127]"]
reason = "a query's type field (bits 127:126) is always 2'b01, and its attempt field's top bit (125) stays 0 because the attempt count is 3 bits wide"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and reach only two-flop synchronizers, rst_n in u_core_reset_sync on clk, hresetn in u_ahb.u_hreset_sync on hclk"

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

# Flip-chip bumps on M9: 16 um pads, each rail's bumps 50 um apart, the two rails staggered by 25 um in x and y.
# Each VDD bump stands at x = 38.58 + 50i, y = 38.58 + 50j, and each VSS bump at x = 13.58 + 50i,
# y = 13.58 + 50j. Each pad feeds five points, 3.5 um apart, on each of the three M9 straps of its rail under it.
# Generated by scripts/bump_sources.py for a die of 441.558 x 214.650 um; do not edit by hand.
[power]
# Activity from the workload's steady window, ahead of the release drain and the final drain of the same run
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [
  ["M9", 32.58, 31.58], ["M9", 32.58, 35.08], ["M9", 32.58, 38.58], ["M9", 32.58, 42.08], ["M9", 32.58, 45.58],
  ["M9", 38.58, 31.58], ["M9", 38.58, 35.08], ["M9", 38.58, 38.58], ["M9", 38.58, 42.08], ["M9", 38.58, 45.58],
  ["M9", 44.58, 31.58], ["M9", 44.58, 35.08], ["M9", 44.58, 38.58], ["M9", 44.58, 42.08], ["M9", 44.58, 45.58],
  ["M9", 82.58, 31.58], ["M9", 82.58, 35.08], ["M9", 82.58, 38.58], ["M9", 82.58, 42.08], ["M9", 82.58, 45.58],
  ["M9", 88.58, 31.58], ["M9", 88.58, 35.08], ["M9", 88.58, 38.58], ["M9", 88.58, 42.08], ["M9", 88.58, 45.58],
  ["M9", 94.58, 31.58], ["M9", 94.58, 35.08], ["M9", 94.58, 38.58], ["M9", 94.58, 42.08], ["M9", 94.58, 45.58],
  ["M9", 132.58, 31.58], ["M9", 132.58, 35.08], ["M9", 132.58, 38.58], ["M9", 132.58, 42.08], ["M9", 132.58, 45.58],
  ["M9", 138.58, 31.58], ["M9", 138.58, 35.08], ["M9", 138.58, 38.58], ["M9", 138.58, 42.08], ["M9", 138.58, 45.58],
  ["M9", 144.58, 31.58], ["M9", 144.58, 35.08], ["M9", 144.58, 38.58], ["M9", 144.58, 42.08], ["M9", 144.58, 45.58],
  ["M9", 182.58, 31.58], ["M9", 182.58, 35.08], ["M9", 182.58, 38.58], ["M9", 182.58, 42.08], ["M9", 182.58, 45.58],
  ["M9", 188.58, 31.58], ["M9", 188.58, 35.08], ["M9", 188.58, 38.58], ["M9", 188.58, 42.08], ["M9", 188.58, 45.58],
  ["M9", 194.58, 31.58], ["M9", 194.58, 35.08], ["M9", 194.58, 38.58], ["M9", 194.58, 42.08], ["M9", 194.58, 45.58],
  ["M9", 232.58, 31.58], ["M9", 232.58, 35.08], ["M9", 232.58, 38.58], ["M9", 232.58, 42.08], ["M9", 232.58, 45.58],
  ["M9", 238.58, 31.58], ["M9", 238.58, 35.08], ["M9", 238.58, 38.58], ["M9", 238.58, 42.08], ["M9", 238.58, 45.58],
  ["M9", 244.58, 31.58], ["M9", 244.58, 35.08], ["M9", 244.58, 38.58], ["M9", 244.58, 42.08], ["M9", 244.58, 45.58],
  ["M9", 282.58, 31.58], ["M9", 282.58, 35.08], ["M9", 282.58, 38.58], ["M9", 282.58, 42.08], ["M9", 282.58, 45.58],
  ["M9", 288.58, 31.58], ["M9", 288.58, 35.08], ["M9", 288.58, 38.58], ["M9", 288.58, 42.08], ["M9", 288.58, 45.58],
  ["M9", 294.58, 31.58], ["M9", 294.58, 35.08], ["M9", 294.58, 38.58], ["M9", 294.58, 42.08], ["M9", 294.58, 45.58],
  ["M9", 332.58, 31.58], ["M9", 332.58, 35.08], ["M9", 332.58, 38.58], ["M9", 332.58, 42.08], ["M9", 332.58, 45.58],
  ["M9", 338.58, 31.58], ["M9", 338.58, 35.08], ["M9", 338.58, 38.58], ["M9", 338.58, 42.08], ["M9", 338.58, 45.58],
  ["M9", 344.58, 31.58], ["M9", 344.58, 35.08], ["M9", 344.58, 38.58], ["M9", 344.58, 42.08], ["M9", 344.58, 45.58],
  ["M9", 382.58, 31.58], ["M9", 382.58, 35.08], ["M9", 382.58, 38.58], ["M9", 382.58, 42.08], ["M9", 382.58, 45.58],
  ["M9", 388.58, 31.58], ["M9", 388.58, 35.08], ["M9", 388.58, 38.58], ["M9", 388.58, 42.08], ["M9", 388.58, 45.58],
  ["M9", 394.58, 31.58], ["M9", 394.58, 35.08], ["M9", 394.58, 38.58], ["M9", 394.58, 42.08], ["M9", 394.58, 45.58],
  ["M9", 32.58, 81.58], ["M9", 32.58, 85.08], ["M9", 32.58, 88.58], ["M9", 32.58, 92.08], ["M9", 32.58, 95.58],
  ["M9", 38.58, 81.58], ["M9", 38.58, 85.08], ["M9", 38.58, 88.58], ["M9", 38.58, 92.08], ["M9", 38.58, 95.58],
  ["M9", 44.58, 81.58], ["M9", 44.58, 85.08], ["M9", 44.58, 88.58], ["M9", 44.58, 92.08], ["M9", 44.58, 95.58],
  ["M9", 82.58, 81.58], ["M9", 82.58, 85.08], ["M9", 82.58, 88.58], ["M9", 82.58, 92.08], ["M9", 82.58, 95.58],
  ["M9", 88.58, 81.58], ["M9", 88.58, 85.08], ["M9", 88.58, 88.58], ["M9", 88.58, 92.08], ["M9", 88.58, 95.58],
  ["M9", 94.58, 81.58], ["M9", 94.58, 85.08], ["M9", 94.58, 88.58], ["M9", 94.58, 92.08], ["M9", 94.58, 95.58],
  ["M9", 132.58, 81.58], ["M9", 132.58, 85.08], ["M9", 132.58, 88.58], ["M9", 132.58, 92.08], ["M9", 132.58, 95.58],
  ["M9", 138.58, 81.58], ["M9", 138.58, 85.08], ["M9", 138.58, 88.58], ["M9", 138.58, 92.08], ["M9", 138.58, 95.58],
  ["M9", 144.58, 81.58], ["M9", 144.58, 85.08], ["M9", 144.58, 88.58], ["M9", 144.58, 92.08], ["M9", 144.58, 95.58],
  ["M9", 182.58, 81.58], ["M9", 182.58, 85.08], ["M9", 182.58, 88.58], ["M9", 182.58, 92.08], ["M9", 182.58, 95.58],
  ["M9", 188.58, 81.58], ["M9", 188.58, 85.08], ["M9", 188.58, 88.58], ["M9", 188.58, 92.08], ["M9", 188.58, 95.58],
  ["M9", 194.58, 81.58], ["M9", 194.58, 85.08], ["M9", 194.58, 88.58], ["M9", 194.58, 92.08], ["M9", 194.58, 95.58],
  ["M9", 232.58, 81.58], ["M9", 232.58, 85.08], ["M9", 232.58, 88.58], ["M9", 232.58, 92.08], ["M9", 232.58, 95.58],
  ["M9", 238.58, 81.58], ["M9", 238.58, 85.08], ["M9", 238.58, 88.58], ["M9", 238.58, 92.08], ["M9", 238.58, 95.58],
  ["M9", 244.58, 81.58], ["M9", 244.58, 85.08], ["M9", 244.58, 88.58], ["M9", 244.58, 92.08], ["M9", 244.58, 95.58],
  ["M9", 282.58, 81.58], ["M9", 282.58, 85.08], ["M9", 282.58, 88.58], ["M9", 282.58, 92.08], ["M9", 282.58, 95.58],
  ["M9", 288.58, 81.58], ["M9", 288.58, 85.08], ["M9", 288.58, 88.58], ["M9", 288.58, 92.08], ["M9", 288.58, 95.58],
  ["M9", 294.58, 81.58], ["M9", 294.58, 85.08], ["M9", 294.58, 88.58], ["M9", 294.58, 92.08], ["M9", 294.58, 95.58],
  ["M9", 332.58, 81.58], ["M9", 332.58, 85.08], ["M9", 332.58, 88.58], ["M9", 332.58, 92.08], ["M9", 332.58, 95.58],
  ["M9", 338.58, 81.58], ["M9", 338.58, 85.08], ["M9", 338.58, 88.58], ["M9", 338.58, 92.08], ["M9", 338.58, 95.58],
  ["M9", 344.58, 81.58], ["M9", 344.58, 85.08], ["M9", 344.58, 88.58], ["M9", 344.58, 92.08], ["M9", 344.58, 95.58],
  ["M9", 382.58, 81.58], ["M9", 382.58, 85.08], ["M9", 382.58, 88.58], ["M9", 382.58, 92.08], ["M9", 382.58, 95.58],
  ["M9", 388.58, 81.58], ["M9", 388.58, 85.08], ["M9", 388.58, 88.58], ["M9", 388.58, 92.08], ["M9", 388.58, 95.58],
  ["M9", 394.58, 81.58], ["M9", 394.58, 85.08], ["M9", 394.58, 88.58], ["M9", 394.58, 92.08], ["M9", 394.58, 95.58],
  ["M9", 32.58, 131.58], ["M9", 32.58, 135.08], ["M9", 32.58, 138.58], ["M9", 32.58, 142.08], ["M9", 32.58, 145.58],
  ["M9", 38.58, 131.58], ["M9", 38.58, 135.08], ["M9", 38.58, 138.58], ["M9", 38.58, 142.08], ["M9", 38.58, 145.58],
  ["M9", 44.58, 131.58], ["M9", 44.58, 135.08], ["M9", 44.58, 138.58], ["M9", 44.58, 142.08], ["M9", 44.58, 145.58],
  ["M9", 82.58, 131.58], ["M9", 82.58, 135.08], ["M9", 82.58, 138.58], ["M9", 82.58, 142.08], ["M9", 82.58, 145.58],
  ["M9", 88.58, 131.58], ["M9", 88.58, 135.08], ["M9", 88.58, 138.58], ["M9", 88.58, 142.08], ["M9", 88.58, 145.58],
  ["M9", 94.58, 131.58], ["M9", 94.58, 135.08], ["M9", 94.58, 138.58], ["M9", 94.58, 142.08], ["M9", 94.58, 145.58],
  ["M9", 132.58, 131.58], ["M9", 132.58, 135.08], ["M9", 132.58, 138.58], ["M9", 132.58, 142.08], ["M9", 132.58, 145.58],
  ["M9", 138.58, 131.58], ["M9", 138.58, 135.08], ["M9", 138.58, 138.58], ["M9", 138.58, 142.08], ["M9", 138.58, 145.58],
  ["M9", 144.58, 131.58], ["M9", 144.58, 135.08], ["M9", 144.58, 138.58], ["M9", 144.58, 142.08], ["M9", 144.58, 145.58],
  ["M9", 182.58, 131.58], ["M9", 182.58, 135.08], ["M9", 182.58, 138.58], ["M9", 182.58, 142.08], ["M9", 182.58, 145.58],
  ["M9", 188.58, 131.58], ["M9", 188.58, 135.08], ["M9", 188.58, 138.58], ["M9", 188.58, 142.08], ["M9", 188.58, 145.58],
  ["M9", 194.58, 131.58], ["M9", 194.58, 135.08], ["M9", 194.58, 138.58], ["M9", 194.58, 142.08], ["M9", 194.58, 145.58],
  ["M9", 232.58, 131.58], ["M9", 232.58, 135.08], ["M9", 232.58, 138.58], ["M9", 232.58, 142.08], ["M9", 232.58, 145.58],
  ["M9", 238.58, 131.58], ["M9", 238.58, 135.08], ["M9", 238.58, 138.58], ["M9", 238.58, 142.08], ["M9", 238.58, 145.58],
  ["M9", 244.58, 131.58], ["M9", 244.58, 135.08], ["M9", 244.58, 138.58], ["M9", 244.58, 142.08], ["M9", 244.58, 145.58],
  ["M9", 282.58, 131.58], ["M9", 282.58, 135.08], ["M9", 282.58, 138.58], ["M9", 282.58, 142.08], ["M9", 282.58, 145.58],
  ["M9", 288.58, 131.58], ["M9", 288.58, 135.08], ["M9", 288.58, 138.58], ["M9", 288.58, 142.08], ["M9", 288.58, 145.58],
  ["M9", 294.58, 131.58], ["M9", 294.58, 135.08], ["M9", 294.58, 138.58], ["M9", 294.58, 142.08], ["M9", 294.58, 145.58],
  ["M9", 332.58, 131.58], ["M9", 332.58, 135.08], ["M9", 332.58, 138.58], ["M9", 332.58, 142.08], ["M9", 332.58, 145.58],
  ["M9", 338.58, 131.58], ["M9", 338.58, 135.08], ["M9", 338.58, 138.58], ["M9", 338.58, 142.08], ["M9", 338.58, 145.58],
  ["M9", 344.58, 131.58], ["M9", 344.58, 135.08], ["M9", 344.58, 138.58], ["M9", 344.58, 142.08], ["M9", 344.58, 145.58],
  ["M9", 382.58, 131.58], ["M9", 382.58, 135.08], ["M9", 382.58, 138.58], ["M9", 382.58, 142.08], ["M9", 382.58, 145.58],
  ["M9", 388.58, 131.58], ["M9", 388.58, 135.08], ["M9", 388.58, 138.58], ["M9", 388.58, 142.08], ["M9", 388.58, 145.58],
  ["M9", 394.58, 131.58], ["M9", 394.58, 135.08], ["M9", 394.58, 138.58], ["M9", 394.58, 142.08], ["M9", 394.58, 145.58],
  ["M9", 32.58, 181.58], ["M9", 32.58, 185.08], ["M9", 32.58, 188.58], ["M9", 32.58, 192.08], ["M9", 32.58, 195.58],
  ["M9", 38.58, 181.58], ["M9", 38.58, 185.08], ["M9", 38.58, 188.58], ["M9", 38.58, 192.08], ["M9", 38.58, 195.58],
  ["M9", 44.58, 181.58], ["M9", 44.58, 185.08], ["M9", 44.58, 188.58], ["M9", 44.58, 192.08], ["M9", 44.58, 195.58],
  ["M9", 82.58, 181.58], ["M9", 82.58, 185.08], ["M9", 82.58, 188.58], ["M9", 82.58, 192.08], ["M9", 82.58, 195.58],
  ["M9", 88.58, 181.58], ["M9", 88.58, 185.08], ["M9", 88.58, 188.58], ["M9", 88.58, 192.08], ["M9", 88.58, 195.58],
  ["M9", 94.58, 181.58], ["M9", 94.58, 185.08], ["M9", 94.58, 188.58], ["M9", 94.58, 192.08], ["M9", 94.58, 195.58],
  ["M9", 132.58, 181.58], ["M9", 132.58, 185.08], ["M9", 132.58, 188.58], ["M9", 132.58, 192.08], ["M9", 132.58, 195.58],
  ["M9", 138.58, 181.58], ["M9", 138.58, 185.08], ["M9", 138.58, 188.58], ["M9", 138.58, 192.08], ["M9", 138.58, 195.58],
  ["M9", 144.58, 181.58], ["M9", 144.58, 185.08], ["M9", 144.58, 188.58], ["M9", 144.58, 192.08], ["M9", 144.58, 195.58],
  ["M9", 182.58, 181.58], ["M9", 182.58, 185.08], ["M9", 182.58, 188.58], ["M9", 182.58, 192.08], ["M9", 182.58, 195.58],
  ["M9", 188.58, 181.58], ["M9", 188.58, 185.08], ["M9", 188.58, 188.58], ["M9", 188.58, 192.08], ["M9", 188.58, 195.58],
  ["M9", 194.58, 181.58], ["M9", 194.58, 185.08], ["M9", 194.58, 188.58], ["M9", 194.58, 192.08], ["M9", 194.58, 195.58],
  ["M9", 232.58, 181.58], ["M9", 232.58, 185.08], ["M9", 232.58, 188.58], ["M9", 232.58, 192.08], ["M9", 232.58, 195.58],
  ["M9", 238.58, 181.58], ["M9", 238.58, 185.08], ["M9", 238.58, 188.58], ["M9", 238.58, 192.08], ["M9", 238.58, 195.58],
  ["M9", 244.58, 181.58], ["M9", 244.58, 185.08], ["M9", 244.58, 188.58], ["M9", 244.58, 192.08], ["M9", 244.58, 195.58],
  ["M9", 282.58, 181.58], ["M9", 282.58, 185.08], ["M9", 282.58, 188.58], ["M9", 282.58, 192.08], ["M9", 282.58, 195.58],
  ["M9", 288.58, 181.58], ["M9", 288.58, 185.08], ["M9", 288.58, 188.58], ["M9", 288.58, 192.08], ["M9", 288.58, 195.58],
  ["M9", 294.58, 181.58], ["M9", 294.58, 185.08], ["M9", 294.58, 188.58], ["M9", 294.58, 192.08], ["M9", 294.58, 195.58],
  ["M9", 332.58, 181.58], ["M9", 332.58, 185.08], ["M9", 332.58, 188.58], ["M9", 332.58, 192.08], ["M9", 332.58, 195.58],
  ["M9", 338.58, 181.58], ["M9", 338.58, 185.08], ["M9", 338.58, 188.58], ["M9", 338.58, 192.08], ["M9", 338.58, 195.58],
  ["M9", 344.58, 181.58], ["M9", 344.58, 185.08], ["M9", 344.58, 188.58], ["M9", 344.58, 192.08], ["M9", 344.58, 195.58],
  ["M9", 382.58, 181.58], ["M9", 382.58, 185.08], ["M9", 382.58, 188.58], ["M9", 382.58, 192.08], ["M9", 382.58, 195.58],
  ["M9", 388.58, 181.58], ["M9", 388.58, 185.08], ["M9", 388.58, 188.58], ["M9", 388.58, 192.08], ["M9", 388.58, 195.58],
  ["M9", 394.58, 181.58], ["M9", 394.58, 185.08], ["M9", 394.58, 188.58], ["M9", 394.58, 192.08], ["M9", 394.58, 195.58],
]
sources.VSS = [
  ["M9", 7.58, 6.58], ["M9", 7.58, 10.08], ["M9", 7.58, 13.58], ["M9", 7.58, 17.08], ["M9", 7.58, 20.58],
  ["M9", 13.58, 6.58], ["M9", 13.58, 10.08], ["M9", 13.58, 13.58], ["M9", 13.58, 17.08], ["M9", 13.58, 20.58],
  ["M9", 19.58, 6.58], ["M9", 19.58, 10.08], ["M9", 19.58, 13.58], ["M9", 19.58, 17.08], ["M9", 19.58, 20.58],
  ["M9", 57.58, 6.58], ["M9", 57.58, 10.08], ["M9", 57.58, 13.58], ["M9", 57.58, 17.08], ["M9", 57.58, 20.58],
  ["M9", 63.58, 6.58], ["M9", 63.58, 10.08], ["M9", 63.58, 13.58], ["M9", 63.58, 17.08], ["M9", 63.58, 20.58],
  ["M9", 69.58, 6.58], ["M9", 69.58, 10.08], ["M9", 69.58, 13.58], ["M9", 69.58, 17.08], ["M9", 69.58, 20.58],
  ["M9", 107.58, 6.58], ["M9", 107.58, 10.08], ["M9", 107.58, 13.58], ["M9", 107.58, 17.08], ["M9", 107.58, 20.58],
  ["M9", 113.58, 6.58], ["M9", 113.58, 10.08], ["M9", 113.58, 13.58], ["M9", 113.58, 17.08], ["M9", 113.58, 20.58],
  ["M9", 119.58, 6.58], ["M9", 119.58, 10.08], ["M9", 119.58, 13.58], ["M9", 119.58, 17.08], ["M9", 119.58, 20.58],
  ["M9", 157.58, 6.58], ["M9", 157.58, 10.08], ["M9", 157.58, 13.58], ["M9", 157.58, 17.08], ["M9", 157.58, 20.58],
  ["M9", 163.58, 6.58], ["M9", 163.58, 10.08], ["M9", 163.58, 13.58], ["M9", 163.58, 17.08], ["M9", 163.58, 20.58],
  ["M9", 169.58, 6.58], ["M9", 169.58, 10.08], ["M9", 169.58, 13.58], ["M9", 169.58, 17.08], ["M9", 169.58, 20.58],
  ["M9", 207.58, 6.58], ["M9", 207.58, 10.08], ["M9", 207.58, 13.58], ["M9", 207.58, 17.08], ["M9", 207.58, 20.58],
  ["M9", 213.58, 6.58], ["M9", 213.58, 10.08], ["M9", 213.58, 13.58], ["M9", 213.58, 17.08], ["M9", 213.58, 20.58],
  ["M9", 219.58, 6.58], ["M9", 219.58, 10.08], ["M9", 219.58, 13.58], ["M9", 219.58, 17.08], ["M9", 219.58, 20.58],
  ["M9", 257.58, 6.58], ["M9", 257.58, 10.08], ["M9", 257.58, 13.58], ["M9", 257.58, 17.08], ["M9", 257.58, 20.58],
  ["M9", 263.58, 6.58], ["M9", 263.58, 10.08], ["M9", 263.58, 13.58], ["M9", 263.58, 17.08], ["M9", 263.58, 20.58],
  ["M9", 269.58, 6.58], ["M9", 269.58, 10.08], ["M9", 269.58, 13.58], ["M9", 269.58, 17.08], ["M9", 269.58, 20.58],
  ["M9", 307.58, 6.58], ["M9", 307.58, 10.08], ["M9", 307.58, 13.58], ["M9", 307.58, 17.08], ["M9", 307.58, 20.58],
  ["M9", 313.58, 6.58], ["M9", 313.58, 10.08], ["M9", 313.58, 13.58], ["M9", 313.58, 17.08], ["M9", 313.58, 20.58],
  ["M9", 319.58, 6.58], ["M9", 319.58, 10.08], ["M9", 319.58, 13.58], ["M9", 319.58, 17.08], ["M9", 319.58, 20.58],
  ["M9", 357.58, 6.58], ["M9", 357.58, 10.08], ["M9", 357.58, 13.58], ["M9", 357.58, 17.08], ["M9", 357.58, 20.58],
  ["M9", 363.58, 6.58], ["M9", 363.58, 10.08], ["M9", 363.58, 13.58], ["M9", 363.58, 17.08], ["M9", 363.58, 20.58],
  ["M9", 369.58, 6.58], ["M9", 369.58, 10.08], ["M9", 369.58, 13.58], ["M9", 369.58, 17.08], ["M9", 369.58, 20.58],
  ["M9", 407.58, 6.58], ["M9", 407.58, 10.08], ["M9", 407.58, 13.58], ["M9", 407.58, 17.08], ["M9", 407.58, 20.58],
  ["M9", 413.58, 6.58], ["M9", 413.58, 10.08], ["M9", 413.58, 13.58], ["M9", 413.58, 17.08], ["M9", 413.58, 20.58],
  ["M9", 419.58, 6.58], ["M9", 419.58, 10.08], ["M9", 419.58, 13.58], ["M9", 419.58, 17.08], ["M9", 419.58, 20.58],
  ["M9", 7.58, 56.58], ["M9", 7.58, 60.08], ["M9", 7.58, 63.58], ["M9", 7.58, 67.08], ["M9", 7.58, 70.58],
  ["M9", 13.58, 56.58], ["M9", 13.58, 60.08], ["M9", 13.58, 63.58], ["M9", 13.58, 67.08], ["M9", 13.58, 70.58],
  ["M9", 19.58, 56.58], ["M9", 19.58, 60.08], ["M9", 19.58, 63.58], ["M9", 19.58, 67.08], ["M9", 19.58, 70.58],
  ["M9", 57.58, 56.58], ["M9", 57.58, 60.08], ["M9", 57.58, 63.58], ["M9", 57.58, 67.08], ["M9", 57.58, 70.58],
  ["M9", 63.58, 56.58], ["M9", 63.58, 60.08], ["M9", 63.58, 63.58], ["M9", 63.58, 67.08], ["M9", 63.58, 70.58],
  ["M9", 69.58, 56.58], ["M9", 69.58, 60.08], ["M9", 69.58, 63.58], ["M9", 69.58, 67.08], ["M9", 69.58, 70.58],
  ["M9", 107.58, 56.58], ["M9", 107.58, 60.08], ["M9", 107.58, 63.58], ["M9", 107.58, 67.08], ["M9", 107.58, 70.58],
  ["M9", 113.58, 56.58], ["M9", 113.58, 60.08], ["M9", 113.58, 63.58], ["M9", 113.58, 67.08], ["M9", 113.58, 70.58],
  ["M9", 119.58, 56.58], ["M9", 119.58, 60.08], ["M9", 119.58, 63.58], ["M9", 119.58, 67.08], ["M9", 119.58, 70.58],
  ["M9", 157.58, 56.58], ["M9", 157.58, 60.08], ["M9", 157.58, 63.58], ["M9", 157.58, 67.08], ["M9", 157.58, 70.58],
  ["M9", 163.58, 56.58], ["M9", 163.58, 60.08], ["M9", 163.58, 63.58], ["M9", 163.58, 67.08], ["M9", 163.58, 70.58],
  ["M9", 169.58, 56.58], ["M9", 169.58, 60.08], ["M9", 169.58, 63.58], ["M9", 169.58, 67.08], ["M9", 169.58, 70.58],
  ["M9", 207.58, 56.58], ["M9", 207.58, 60.08], ["M9", 207.58, 63.58], ["M9", 207.58, 67.08], ["M9", 207.58, 70.58],
  ["M9", 213.58, 56.58], ["M9", 213.58, 60.08], ["M9", 213.58, 63.58], ["M9", 213.58, 67.08], ["M9", 213.58, 70.58],
  ["M9", 219.58, 56.58], ["M9", 219.58, 60.08], ["M9", 219.58, 63.58], ["M9", 219.58, 67.08], ["M9", 219.58, 70.58],
  ["M9", 257.58, 56.58], ["M9", 257.58, 60.08], ["M9", 257.58, 63.58], ["M9", 257.58, 67.08], ["M9", 257.58, 70.58],
  ["M9", 263.58, 56.58], ["M9", 263.58, 60.08], ["M9", 263.58, 63.58], ["M9", 263.58, 67.08], ["M9", 263.58, 70.58],
  ["M9", 269.58, 56.58], ["M9", 269.58, 60.08], ["M9", 269.58, 63.58], ["M9", 269.58, 67.08], ["M9", 269.58, 70.58],
  ["M9", 307.58, 56.58], ["M9", 307.58, 60.08], ["M9", 307.58, 63.58], ["M9", 307.58, 67.08], ["M9", 307.58, 70.58],
  ["M9", 313.58, 56.58], ["M9", 313.58, 60.08], ["M9", 313.58, 63.58], ["M9", 313.58, 67.08], ["M9", 313.58, 70.58],
  ["M9", 319.58, 56.58], ["M9", 319.58, 60.08], ["M9", 319.58, 63.58], ["M9", 319.58, 67.08], ["M9", 319.58, 70.58],
  ["M9", 357.58, 56.58], ["M9", 357.58, 60.08], ["M9", 357.58, 63.58], ["M9", 357.58, 67.08], ["M9", 357.58, 70.58],
  ["M9", 363.58, 56.58], ["M9", 363.58, 60.08], ["M9", 363.58, 63.58], ["M9", 363.58, 67.08], ["M9", 363.58, 70.58],
  ["M9", 369.58, 56.58], ["M9", 369.58, 60.08], ["M9", 369.58, 63.58], ["M9", 369.58, 67.08], ["M9", 369.58, 70.58],
  ["M9", 407.58, 56.58], ["M9", 407.58, 60.08], ["M9", 407.58, 63.58], ["M9", 407.58, 67.08], ["M9", 407.58, 70.58],
  ["M9", 413.58, 56.58], ["M9", 413.58, 60.08], ["M9", 413.58, 63.58], ["M9", 413.58, 67.08], ["M9", 413.58, 70.58],
  ["M9", 419.58, 56.58], ["M9", 419.58, 60.08], ["M9", 419.58, 63.58], ["M9", 419.58, 67.08], ["M9", 419.58, 70.58],
  ["M9", 7.58, 106.58], ["M9", 7.58, 110.08], ["M9", 7.58, 113.58], ["M9", 7.58, 117.08], ["M9", 7.58, 120.58],
  ["M9", 13.58, 106.58], ["M9", 13.58, 110.08], ["M9", 13.58, 113.58], ["M9", 13.58, 117.08], ["M9", 13.58, 120.58],
  ["M9", 19.58, 106.58], ["M9", 19.58, 110.08], ["M9", 19.58, 113.58], ["M9", 19.58, 117.08], ["M9", 19.58, 120.58],
  ["M9", 57.58, 106.58], ["M9", 57.58, 110.08], ["M9", 57.58, 113.58], ["M9", 57.58, 117.08], ["M9", 57.58, 120.58],
  ["M9", 63.58, 106.58], ["M9", 63.58, 110.08], ["M9", 63.58, 113.58], ["M9", 63.58, 117.08], ["M9", 63.58, 120.58],
  ["M9", 69.58, 106.58], ["M9", 69.58, 110.08], ["M9", 69.58, 113.58], ["M9", 69.58, 117.08], ["M9", 69.58, 120.58],
  ["M9", 107.58, 106.58], ["M9", 107.58, 110.08], ["M9", 107.58, 113.58], ["M9", 107.58, 117.08], ["M9", 107.58, 120.58],
  ["M9", 113.58, 106.58], ["M9", 113.58, 110.08], ["M9", 113.58, 113.58], ["M9", 113.58, 117.08], ["M9", 113.58, 120.58],
  ["M9", 119.58, 106.58], ["M9", 119.58, 110.08], ["M9", 119.58, 113.58], ["M9", 119.58, 117.08], ["M9", 119.58, 120.58],
  ["M9", 157.58, 106.58], ["M9", 157.58, 110.08], ["M9", 157.58, 113.58], ["M9", 157.58, 117.08], ["M9", 157.58, 120.58],
  ["M9", 163.58, 106.58], ["M9", 163.58, 110.08], ["M9", 163.58, 113.58], ["M9", 163.58, 117.08], ["M9", 163.58, 120.58],
  ["M9", 169.58, 106.58], ["M9", 169.58, 110.08], ["M9", 169.58, 113.58], ["M9", 169.58, 117.08], ["M9", 169.58, 120.58],
  ["M9", 207.58, 106.58], ["M9", 207.58, 110.08], ["M9", 207.58, 113.58], ["M9", 207.58, 117.08], ["M9", 207.58, 120.58],
  ["M9", 213.58, 106.58], ["M9", 213.58, 110.08], ["M9", 213.58, 113.58], ["M9", 213.58, 117.08], ["M9", 213.58, 120.58],
  ["M9", 219.58, 106.58], ["M9", 219.58, 110.08], ["M9", 219.58, 113.58], ["M9", 219.58, 117.08], ["M9", 219.58, 120.58],
  ["M9", 257.58, 106.58], ["M9", 257.58, 110.08], ["M9", 257.58, 113.58], ["M9", 257.58, 117.08], ["M9", 257.58, 120.58],
  ["M9", 263.58, 106.58], ["M9", 263.58, 110.08], ["M9", 263.58, 113.58], ["M9", 263.58, 117.08], ["M9", 263.58, 120.58],
  ["M9", 269.58, 106.58], ["M9", 269.58, 110.08], ["M9", 269.58, 113.58], ["M9", 269.58, 117.08], ["M9", 269.58, 120.58],
  ["M9", 307.58, 106.58], ["M9", 307.58, 110.08], ["M9", 307.58, 113.58], ["M9", 307.58, 117.08], ["M9", 307.58, 120.58],
  ["M9", 313.58, 106.58], ["M9", 313.58, 110.08], ["M9", 313.58, 113.58], ["M9", 313.58, 117.08], ["M9", 313.58, 120.58],
  ["M9", 319.58, 106.58], ["M9", 319.58, 110.08], ["M9", 319.58, 113.58], ["M9", 319.58, 117.08], ["M9", 319.58, 120.58],
  ["M9", 357.58, 106.58], ["M9", 357.58, 110.08], ["M9", 357.58, 113.58], ["M9", 357.58, 117.08], ["M9", 357.58, 120.58],
  ["M9", 363.58, 106.58], ["M9", 363.58, 110.08], ["M9", 363.58, 113.58], ["M9", 363.58, 117.08], ["M9", 363.58, 120.58],
  ["M9", 369.58, 106.58], ["M9", 369.58, 110.08], ["M9", 369.58, 113.58], ["M9", 369.58, 117.08], ["M9", 369.58, 120.58],
  ["M9", 407.58, 106.58], ["M9", 407.58, 110.08], ["M9", 407.58, 113.58], ["M9", 407.58, 117.08], ["M9", 407.58, 120.58],
  ["M9", 413.58, 106.58], ["M9", 413.58, 110.08], ["M9", 413.58, 113.58], ["M9", 413.58, 117.08], ["M9", 413.58, 120.58],
  ["M9", 419.58, 106.58], ["M9", 419.58, 110.08], ["M9", 419.58, 113.58], ["M9", 419.58, 117.08], ["M9", 419.58, 120.58],
  ["M9", 7.58, 156.58], ["M9", 7.58, 160.08], ["M9", 7.58, 163.58], ["M9", 7.58, 167.08], ["M9", 7.58, 170.58],
  ["M9", 13.58, 156.58], ["M9", 13.58, 160.08], ["M9", 13.58, 163.58], ["M9", 13.58, 167.08], ["M9", 13.58, 170.58],
  ["M9", 19.58, 156.58], ["M9", 19.58, 160.08], ["M9", 19.58, 163.58], ["M9", 19.58, 167.08], ["M9", 19.58, 170.58],
  ["M9", 57.58, 156.58], ["M9", 57.58, 160.08], ["M9", 57.58, 163.58], ["M9", 57.58, 167.08], ["M9", 57.58, 170.58],
  ["M9", 63.58, 156.58], ["M9", 63.58, 160.08], ["M9", 63.58, 163.58], ["M9", 63.58, 167.08], ["M9", 63.58, 170.58],
  ["M9", 69.58, 156.58], ["M9", 69.58, 160.08], ["M9", 69.58, 163.58], ["M9", 69.58, 167.08], ["M9", 69.58, 170.58],
  ["M9", 107.58, 156.58], ["M9", 107.58, 160.08], ["M9", 107.58, 163.58], ["M9", 107.58, 167.08], ["M9", 107.58, 170.58],
  ["M9", 113.58, 156.58], ["M9", 113.58, 160.08], ["M9", 113.58, 163.58], ["M9", 113.58, 167.08], ["M9", 113.58, 170.58],
  ["M9", 119.58, 156.58], ["M9", 119.58, 160.08], ["M9", 119.58, 163.58], ["M9", 119.58, 167.08], ["M9", 119.58, 170.58],
  ["M9", 157.58, 156.58], ["M9", 157.58, 160.08], ["M9", 157.58, 163.58], ["M9", 157.58, 167.08], ["M9", 157.58, 170.58],
  ["M9", 163.58, 156.58], ["M9", 163.58, 160.08], ["M9", 163.58, 163.58], ["M9", 163.58, 167.08], ["M9", 163.58, 170.58],
  ["M9", 169.58, 156.58], ["M9", 169.58, 160.08], ["M9", 169.58, 163.58], ["M9", 169.58, 167.08], ["M9", 169.58, 170.58],
  ["M9", 207.58, 156.58], ["M9", 207.58, 160.08], ["M9", 207.58, 163.58], ["M9", 207.58, 167.08], ["M9", 207.58, 170.58],
  ["M9", 213.58, 156.58], ["M9", 213.58, 160.08], ["M9", 213.58, 163.58], ["M9", 213.58, 167.08], ["M9", 213.58, 170.58],
  ["M9", 219.58, 156.58], ["M9", 219.58, 160.08], ["M9", 219.58, 163.58], ["M9", 219.58, 167.08], ["M9", 219.58, 170.58],
  ["M9", 257.58, 156.58], ["M9", 257.58, 160.08], ["M9", 257.58, 163.58], ["M9", 257.58, 167.08], ["M9", 257.58, 170.58],
  ["M9", 263.58, 156.58], ["M9", 263.58, 160.08], ["M9", 263.58, 163.58], ["M9", 263.58, 167.08], ["M9", 263.58, 170.58],
  ["M9", 269.58, 156.58], ["M9", 269.58, 160.08], ["M9", 269.58, 163.58], ["M9", 269.58, 167.08], ["M9", 269.58, 170.58],
  ["M9", 307.58, 156.58], ["M9", 307.58, 160.08], ["M9", 307.58, 163.58], ["M9", 307.58, 167.08], ["M9", 307.58, 170.58],
  ["M9", 313.58, 156.58], ["M9", 313.58, 160.08], ["M9", 313.58, 163.58], ["M9", 313.58, 167.08], ["M9", 313.58, 170.58],
  ["M9", 319.58, 156.58], ["M9", 319.58, 160.08], ["M9", 319.58, 163.58], ["M9", 319.58, 167.08], ["M9", 319.58, 170.58],
  ["M9", 357.58, 156.58], ["M9", 357.58, 160.08], ["M9", 357.58, 163.58], ["M9", 357.58, 167.08], ["M9", 357.58, 170.58],
  ["M9", 363.58, 156.58], ["M9", 363.58, 160.08], ["M9", 363.58, 163.58], ["M9", 363.58, 167.08], ["M9", 363.58, 170.58],
  ["M9", 369.58, 156.58], ["M9", 369.58, 160.08], ["M9", 369.58, 163.58], ["M9", 369.58, 167.08], ["M9", 369.58, 170.58],
  ["M9", 407.58, 156.58], ["M9", 407.58, 160.08], ["M9", 407.58, 163.58], ["M9", 407.58, 167.08], ["M9", 407.58, 170.58],
  ["M9", 413.58, 156.58], ["M9", 413.58, 160.08], ["M9", 413.58, 163.58], ["M9", 413.58, 167.08], ["M9", 413.58, 170.58],
  ["M9", 419.58, 156.58], ["M9", 419.58, 160.08], ["M9", 419.58, 163.58], ["M9", 419.58, 167.08], ["M9", 419.58, 170.58],
]
