include = "signoff/rdl_lane_fast.limits.toml"
design = "designs/rdl_lane_fast.json"

[files]
synth = "build/rdl_lane/synth/synth.v"
def = "build/fast/rdl_lane/layout/final.def"
gds = "build/fast/rdl_lane/layout/final.gds"

# PORT BUDGETS
# Every port meets a register of the top, and the scan ports in shift mode meet
# the top's scan pins, as derived in the constraints.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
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
sdc = ["constraints/fast/rdl_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/rdl_lane_shift.sdc"]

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; the RTL ties the scan outputs low"
