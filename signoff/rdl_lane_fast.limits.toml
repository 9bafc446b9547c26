kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% rail budget

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                # speed grade 1.1 GHz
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
figure = "die_area_um2"          # outline of the compact lane: 105.0 x 103.7 um (10,884 um2), 70% utilization or more
max = 10900
