kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeregfile_128x64 = 3.0
fakeram_256x64 = 2.0

[[goal]]
figure = "die_area_um2"
max = 50000.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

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
name = ["clk_obs"]
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["dac_data*", "dac_frame"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["obs_data*", "obs_valid"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["ring_in_data*", "ring_in_valid"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_data*", "ring_out_valid"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
