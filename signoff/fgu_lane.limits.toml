# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1764
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline fixed at RTL freeze: 117.428 um by 58.56 um, never to grow
[[goal]]
figure = "die_area_um2"
max = 6876.6
