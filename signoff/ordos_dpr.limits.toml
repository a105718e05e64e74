# Ordos-DPR sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size 48,000 placed cells; the ceiling allows for synthesis settings
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# power and static IR drop at the slow corner, macros at their estimates
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets by interface, both directions; each reset is timed with its interface
[[timing.port]]
name = ["pix_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rgb_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "dmap_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["ring_en", "ring_upd", "ring_di", "ring_do", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# throughput over a 1,024 x 16 frame, source always valid, sinks always ready
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_disparities_per_cycle"
min = 1.0

# outline fixed at RTL freeze: die 214.056 x 142.704 um, 3:2 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30546.65
