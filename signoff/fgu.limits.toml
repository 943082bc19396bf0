# FGU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1764
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.3529
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["complete_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["store_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_issue_rate_permille"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline fixed at RTL freeze: 170.532 um by 260.82 um, never to grow
[[goal]]
figure = "die_area_um2"
max = 44478.2
