# the functional ECO on release 1.2: the same limits as band_detector
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram_256x128 = 1.6

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# video from the input scaler
[[timing.port]]
name = ["s_video_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# vectors from the motion estimator
[[timing.port]]
name = ["s_mv_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# vectors to the interpolator
[[timing.port]]
name = ["m_mv_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_band_update_cycles"
max = 2500

[[goal]]
figure = "bench_max_override_cycles"
max = 4

# outline fixed at RTL freeze: die 210.384 x 153.360 um
[[goal]]
figure = "die_area_um2"
max = 32265
