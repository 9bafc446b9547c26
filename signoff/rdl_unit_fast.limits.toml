kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 top-level cells

[limits]
ir_drop_pct = 2.0                  # top share of the 3% rail budget, and the sensor's 2%

[timing]
max_delay_ns = 0.909               # crossings between ring_clk and clk, resets: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                # speed grade 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "order*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "update*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sensor_alarm"
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.droop_temp_sensor = 0.3

[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.5

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

[[goal]]
figure = "bench_lookup_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_update_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"          # outline of the compact unit: 236.3 x 356.4 um (84,219 um2), kept for the faster grade
max = 84300
