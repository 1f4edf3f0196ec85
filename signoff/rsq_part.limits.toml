kind = "block"
kit = "asap7"
cells = 52000

[timing]
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

# outline at RTL freeze: 103.68 x 155.25 um, partitions at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 16100
