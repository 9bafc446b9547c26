include = "signoff/rdl_unit_fast.limits.toml"
# The copy of the sources with release 1.1's and release 1.5's patches, which
# make ready-compact-sources writes, and the top synthesized from it.
design = "designs/rdl_unit_ready_fast.json"

[files]
synth = "build/ready_compact/rdl_unit/synth/synth.v"
def = "build/fast/rdl_unit/layout/ready_eco.def"
gds = "build/fast/rdl_unit/layout/ready_eco.gds"

# RELEASE 1.5
# The ECO of release 1.5 on the 1.1 GHz grade's routed top, as on release 1.4's.
[frozen]
start = "build/fast/rdl_unit/layout/eco.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.5 changes the ready registers' reset and the sensor's hold on the 1.1 GHz grade's routed top"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# At most one delay cell in front of each of the 19 reading registers and
# the repeaters that carry the reset to the two ready gates, one every 120 um.
[[goal]]
figure = "cells_added"
max = 30

# PORT BUDGETS
# The specification's budgets are locked for mode func. These add the scan
# ports, which take 40% of their clock's period in shift and 10% in func (90.9 ps), where
# the tester samples nothing on them, and hold every other port in shift mode
# to its functional budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.09]
output_ns = [0.0, 0.09]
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
sdc = ["constraints/fast/rdl_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/rdl_unit_shift.sdc"]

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
lef = "build/fast/rdl_lane/layout/views/rdl_lane.lef"
gds = "build/fast/rdl_lane/layout/final.gds"
lib = { slow = "build/fast/rdl_lane/layout/views/rdl_lane_SS.lib", typical = "build/fast/rdl_lane/layout/views/rdl_lane_TT.lib", fast = "build/fast/rdl_lane/layout/views/rdl_lane_FF.lib" }

[[macro]]
name = "rdl_sequencer"
lef = "build/fast/rdl_sequencer/layout/views/rdl_sequencer.lef"
gds = "build/fast/rdl_sequencer/layout/final.gds"
lib = { slow = "build/fast/rdl_sequencer/layout/views/rdl_sequencer_SS.lib", typical = "build/fast/rdl_sequencer/layout/views/rdl_sequencer_TT.lib", fast = "build/fast/rdl_sequencer/layout/views/rdl_sequencer_FF.lib" }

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
