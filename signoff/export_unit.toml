# The bump feed points come from the power grid stage (flow/bump_feeds.tcl); the rebuilt check holds the
# committed copy to the one the flow writes.
# IR is signed off on the workload with the higher drop: -D workload=mbist runs the other.
include = ["signoff/export_unit.limits.toml", "signoff/export_unit.sources.toml", "signoff/power_$workload.toml"]
# The top is laid out over the slice of release 1.1's functional ECO: the design is read from the copy of
# rtl/ and tb/ that carries the patches of eco/ (make eco-source), and the slice from the ECO's views and GDS.
design = "build/eco/export_unit.json"

[vars]
workload = "export"

[files]
synth = "build/export_unit/synth.v"
def = "build/export_unit/final.def"
gds = "build/export_unit/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/export_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/export_unit_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/export_unit_mbist.sdc"]

# PORT BUDGETS
# In shift the functional ports keep their function budgets, which cost nothing at 10 ns and leave no port
# looser than in function.
[[timing.port]]
name = ["exp*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["rb*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["launch*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# The upstream device drives tms and tdi from the falling edge of tck and has 10 ns to reach the pins, so 30 ns
# of the 40 ns period are outside. tdo leaves on the falling edge and must reach the next device 15 ns before
# the rising edge that samples it, which leaves 5 ns inside.
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 15.0]

# A scan tester gets 40% of the shift period on each side. The other 6 ns cover the top's routing to the
# slices (2 ns) and the slices' own 4 ns. Outside shift scan_in is held low and scan_out holds 0, and
# scan_out keeps the same share of the core period.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]

# MEMORIES AND THE SLICE
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "export_slice"
lef = "build/export_slice_eco/export_slice.lef"
gds = "build/export_slice_eco/final.gds"
lib = { slow = "build/export_slice_eco/export_slice_slow.lib", typical = "build/export_slice_eco/export_slice_typical.lib", fast = "build/export_slice_eco/export_slice_fast.lib" }

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer in shift, and the tester holds rst_n high while the clock shifts"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func", "mbist"]
reason = "APB reset, asserted asynchronously and released through its own reset synchronizer on pclk"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["shift"]
reason = "test_mode bypasses the APB reset synchronizer in shift, and the tester holds presetn high while the clock shifts"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset clears the state machine, instruction register, start bit and acknowledge synchronizer directly; tms is high while trst_n rises, so every TAP flop keeps its reset value across the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_reset_sync.held"]
to = ["u_control.u_apb_bridge.u_core_reset_sync.meta"]
reason = "core reset state, clk to pclk, so that the bridge answers accesses during a core reset with an error"

# MEMORY TEST HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_control.*mbist_request"]
to = ["u_control.u_mbist_ctrl.u_request_sync.meta"]
reason = "MBIST start request, tck to clk, four-phase level handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.*mbist*acknowledge"]
to = ["u_control.u_tap.u_acknowledge_sync.meta"]
reason = "MBIST acknowledge, clk to tck, four-phase level handshake"

[[crossing]]
scheme = "qualified"
from = ["u_control.*result_aborted", "u_control.*result_fail"]
reason = "MBIST result and fail bits, held by the clk side while the acknowledge is high and read by the TAP only once the synchronized acknowledge is seen. The fail bits have no reset, and a core reset sets aborted on the edge that drops the acknowledge, so a capture before the TAP sees the acknowledge fall reads aborted or the whole result from before the reset"

# APB BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_control.*apb*request"]
to = ["u_control.u_regfile.u_request_sync.meta"]
reason = "APB request, pclk to clk, four-phase level handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.*acknowledge"]
to = ["u_control.u_apb_bridge.u_acknowledge_sync.meta"]
reason = "APB acknowledge, clk to pclk, four-phase level handshake"

[[crossing]]
scheme = "qualified"
from = ["u_control.*request_write", "u_control.*request_address", "u_control.*request_wdata"]
reason = "APB command, held by the bridge while the request is high and used by the register file only once the synchronized request is seen. The command has no reset, so it stays as it was while a request that the APB reset has dropped can still be seen on clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.*response_rdata", "u_control.*response_error"]
reason = "APB response, held by the register file while the acknowledge is high and taken by the bridge only once the synchronized acknowledge is seen. The read data have no reset, and a core reset sets the error bit on the edge that drops the acknowledge, so a response taken before the bridge sees the acknowledge fall is an error or the whole answer from before the reset"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched in the layout flow; the RTL ties their scan_out low and passes the slices' chains through, gated with test_mode"


[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers are addressed by word, and the interface ignores paddr[1:0]"

[[allow]]
what = "unread_input"
names = ["pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable bit above bit 4 (CTRL uses bits 1:0, CLEAR bit 0, ERROR bits 4:0), so write data above bit 4 is ignored"

[[allow]]
what = "unread_input"
names = ["launch_array[0]"]
reason = "a wave's record goes into the wave table copy of its pair of shader arrays, chosen by launch_array[1]; the array within the pair is not needed because each copy serves both ports of its pair"

[[rebuilt]]
committed = "signoff/export_unit.sources.toml"
built = "build/export_unit/power_sources.toml"
