kind = "block"
kit = "asap7"
cells = 17000

[timing]
max_slew_ns = 0.15

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

[[goal]]
figure = "die_area_um2"
max = 15700
