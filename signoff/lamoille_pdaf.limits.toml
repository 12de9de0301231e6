kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram7_256x32 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_min_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_lost_samples"
max = 0

[[goal]]
figure = "bench_max_latency_cycles"
max = 800

# outline frozen at RTL freeze: 3:2 at 52% starting utilization, die 180.468 x 120.96 um
[[goal]]
figure = "die_area_um2"
max = 21830
