kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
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

# standard-cell area of the final layout at least 10% below release 1.1 (1,449,440 um2, sign-off run s12), spares included
[[goal]]
figure = "cell_area_um2"
max = 1304000

# power on the workload at least 10% below release 1.2 (41.18 mW base, 41.25 mW J-lead)
[[goal]]
figure = "power_mw"
max = 37.0
