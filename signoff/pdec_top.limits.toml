kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.472]

[[goal]]
figure = "bench_engine_cycles_per_candidate"
max = 2000

# outline at RTL freeze: 797.5 x 398.5 um, from the engine outline, the keep-out and the channels
[[goal]]
figure = "die_area_um2"
min = 317500
max = 318100
