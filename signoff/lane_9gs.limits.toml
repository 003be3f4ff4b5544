kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 0.5

[[goal]]
figure = "die_area_um2"
max = 4000.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk_dac"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.552
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
