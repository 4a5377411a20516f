# The feed points are where the top's straps land on the slice's pins (flow/slice_feeds.tcl); the rebuilt
# check holds the committed copy to the one the top's grid gives. IR is signed off on the workload with the
# higher drop: -D workload=mbist runs the other.
include = ["signoff/export_slice.limits.toml", "signoff/export_slice.sources.toml", "signoff/power_$workload.toml"]
design = "designs/export_slice.json"

[vars]
workload = "export"

[files]
synth = "build/export_slice/synth.v"
def = "build/export_slice/final.def"
gds = "build/export_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/export_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/export_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/export_slice_mbist.sdc"]

# PORT BUDGETS
# Every slice port gets 0.30 ns inside and 0.55 ns outside. The drain's outside share is the strip and port
# buffers (0.15 ns) plus the top's 0.40 ns rb budget. Shift keeps the function budgets.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "in_*", "note_*", "rb_*", "retire_*", "error_*", "mbist_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# The top's scan budget is 4 ns outside at 10 ns, and the top keeps 2 ns to reach the slice pins. Outside
# shift scan_in is held low and scan_out holds 0 under the ordinary slice budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.55]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL declares the ports and ties scan_out low"


[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset arrives already bypassed by the top in test mode and the slice has no clock gate, so nothing inside reads test_mode; the port keeps the slice's test interface whole"

[[rebuilt]]
committed = "signoff/export_slice.sources.toml"
built = "build/export_unit/slice_sources.toml"
