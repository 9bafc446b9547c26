include = "signoff/rdl_unit.limits.toml"
# The copy of the sources with release 1.1's and release 1.4's patches, which
# make capacity-sources writes. The top's netlist is release 1.1's, and its
# DEF the copy of release 1.1's that make capacity-unit writes.
design = "designs/rdl_unit_capacity.json"

[files]
synth = "build/rdl_unit_eco/synth/synth.v"
def = "build/capacity/rdl_unit/layout/alarm_eco.def"
gds = "build/capacity/rdl_unit/layout/alarm_eco.gds"

# RELEASE 1.4
# Release 1.1's top with its alarm ECO, unopened, around the sequencer of
# release 1.4. Only the merged GDS is new, with the new sequencer's layout.
# The sign-off takes no frozen start equal to the final layout, which the top
# is, so the own check same-top holds its DEF, netlist and parasitics to
# release 1.1's checksums instead.

# PORT BUDGETS
# The specification's budgets are locked for mode func. These add the scan
# ports, which take 40% of their clock's period in shift and 10% in func, where
# the tester samples nothing on them, and hold every other port in shift mode
# to its functional budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdl_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdl_unit_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "droop_temp_sensor"
lef = "views/droop_temp_sensor.lef"
lib = { slow = "views/timing/droop_temp_sensor_ss.lib", typical = "views/timing/droop_temp_sensor_tt.lib", fast = "views/timing/droop_temp_sensor_ff.lib" }
model = ["models/droop_temp_sensor.sv"]

[[macro]]
name = "rdl_lane"
lef = "build/rdl_lane/layout/views/rdl_lane.lef"
gds = "build/rdl_lane/layout/final.gds"
lib = { slow = "build/rdl_lane/layout/views/rdl_lane_SS.lib", typical = "build/rdl_lane/layout/views/rdl_lane_TT.lib", fast = "build/rdl_lane/layout/views/rdl_lane_FF.lib" }

[[macro]]
name = "rdl_sequencer"
lef = "build/capacity/rdl_sequencer/layout/views/rdl_sequencer.lef"
gds = "build/capacity/rdl_sequencer/layout/final.gds"
lib = { slow = "build/capacity/rdl_sequencer/layout/views/rdl_sequencer_SS.lib", typical = "build/capacity/rdl_sequencer/layout/views/rdl_sequencer_TT.lib", fast = "build/capacity/rdl_sequencer/layout/views/rdl_sequencer_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous pins, each taken into clk and ring_clk by its own two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_bridge_ring*request"]
reason = "four-phase request line of the ring bridge, held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["*u_bridge_ring*held_*"]
reason = "request word held on ring_clk from before the request line rises until it falls, read by the core only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["*u_bridge_core*acknowledge", "*u_bridge_core*available"]
reason = "acknowledge and availability lines of the ring bridge, levels held over the handshake"

[[crossing]]
scheme = "qualified"
from = ["*u_bridge_core*response_*"]
reason = "response held on clk from before the acknowledge rises, read by the ring half only after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; the RTL ties the scan outputs low"
