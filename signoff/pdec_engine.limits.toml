kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_64x256 = 1.2
macro_mw.fakeram7_256x32 = 1.2

# outline at RTL freeze: 238.0 x 159.3 um, from 53% utilization of the placed engine
[[goal]]
figure = "die_area_um2"
min = 37850
max = 37950
