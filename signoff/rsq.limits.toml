kind = "block"
kit = "asap7"
cells = 34000
related_clocks = [["core_clk", "axi_clk"]]

[timing]
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

[[goal]]
figure = "bench_dropped_cells"
max = 0

[[goal]]
figure = "bench_cells_out_per_cycle"
min = 1.99

[[goal]]
figure = "bench_max_marker_latency_cycles"
max = 16

# outline at RTL freeze: 565.056 x 172.53 um, about 3:1, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 97500
