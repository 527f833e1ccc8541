# Directory bank, the hardened partition
include = "signoff/fss_bank.limits.toml"
design = "designs/fss_bank.json"

[files]
synth = "build/fss_bank/synth.v"
odb = "build/fss_bank/final.odb"
gds = "build/fss_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/fss_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fss_bank/shift.sdc"]

# Committed hand-off views against the ones that make handoff writes from this build
[[rebuilt]]
committed = "handoff/fss_bank/*.lef"
built = "build/handoff/fss_bank/*.lef"

[[rebuilt]]
committed = "handoff/fss_bank/*.lib"
built = "build/handoff/fss_bank/*.lib"

[[rebuilt]]
committed = "handoff/fss_bank/*.sdc"
built = "build/handoff/fss_bank/*.sdc"

[[rebuilt]]
committed = "handoff/fss_bank/manifest.sha256"
built = "build/handoff/fss_bank/manifest.sha256"

# SRAMs, by their kit names
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

# Scan is swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched by location, so the RTL ties scan_out low and leaves scan_in open"

# The bank keeps the plan's test interface, but its clock gates take their test enable from scan_en,
# and it has no reset bypass or clock mux for test_mode to select.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the top's test ports; its clock gates use scan_en, and nothing in the bank needs test_mode"

# Budgets at the east edge, which faces the hub, as the flow guide derives them from the top floorplan
# Inputs registered at the edge, and every output, leave the hub 600 ps of the cycle.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.09, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "ins_*"
modes = ["func"]
input_ns = [0.09, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.09, 0.60]
output_ns = [0.0, 0.60]

# The two handshake inputs that feed control logic inside the bank leave the hub 400 ps.
[[timing.port]]
name = "qry_ready"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "rel_credit"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "qry_*"
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "cancel_*"
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "age_interval*"
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = "slots_low"
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.60]

# Scan data at the tester, 20% of the shift period, as at the top
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Scan data in functional use, where it carries nothing, at half the core period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.50]

# Every other port at the tester's 20% of the shift period; an input may hold its data up to 90 ps, as the data
# inputs from the hub's registers do in both modes
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.09, 2.0]
output_ns = [0.0, 2.0]

# A hub repeater drives every pin and loads every output
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
