# RBF slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 38,000 cells; ceiling at twice that
cells = 76000

[limits]
# 3% at 1.25x virus power is 2.4% at virus power: 0.5% in the slice, 1.9% above it
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]
