kind = "block"
kit = "asap7"
cells = 32000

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["exp*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["rb*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["launch*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

[[goal]]
figure = "bench_quads_per_cycle"
min = 3.9

[[goal]]
figure = "bench_max_head_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 155000
