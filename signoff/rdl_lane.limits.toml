kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% rail budget

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5

[[goal]]
figure = "die_area_um2"          # outline at RTL freeze: 117.5 x 118.8 um (13,959 um2), 56% utilization
max = 14000
