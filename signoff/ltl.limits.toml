kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 135 MHz speed grade; release 1.3 is the 117.5 MHz grade (8.51 ns)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.40
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.3]
load_ff = 25.0

[[timing.port]]
name = ["ring_si", "ring_so", "ring_shift", "ring_capture", "ring_update"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_result_latency_cycles"
min = 2800
max = 2800

[[goal]]
figure = "bench_fit_done_cycles"
max = 2800

[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

# outline of the release 1.2 freeze, 52% starting utilization at an aspect of 1.7 (4,248,257 um2)
[[goal]]
figure = "die_area_um2"
min = 4205000
max = 4249000

# standard-cell area of the final layout, spares included: the area goal of release 1.2 (1,304,000 um2) plus 2% for the
# faster grade's sizing and repair
[[goal]]
figure = "cell_area_um2"
max = 1330000

# power on the workload: the power goal of release 1.3 (37.0 mW at 117.5 MHz) at the same energy a cycle, 37.0 x 8.51 / 7.40
[[goal]]
figure = "power_mw"
max = 42.5
