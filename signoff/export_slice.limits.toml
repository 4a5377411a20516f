kind = "block"
kit = "asap7"
cells = 52000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_256x32 = 1.0 }

[[goal]]
figure = "die_area_um2"
min = 21300
max = 22100
