# F-DPCH power-control symbol extractor, 480-handset derivative (five channels), IHP SG13G2, flat block

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 instances at five channels; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.68

# clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# 138.24 MHz grade (36 cycles per chip)
[[timing.clock]]
name = ["clk_core"]
modes = ["func_fast"]
period_ns = 7.23
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func_fast"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# functional interfaces, the same outside delays at both grades
[[timing.port]]
name = ["s_axis_samp_*"]
modes = ["func", "func_fast"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["frame_strobe"]
modes = ["func", "func_fast"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["m_axis_rec_*"]
modes = ["func", "func_fast"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "func_fast"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan ports in every mode, all ports in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained workload: 96 path passes in every symbol period
[[goal]]
figure = "bench_passes_per_symbol"
min = 96

# result record within 640 chips of the end of the user's symbol at the input
[[goal]]
figure = "bench_max_record_latency_chips"
max = 640

# every handset of the product served: distinct users whose record the workload run matched
[[goal]]
figure = "bench_users_served"
min = 480

# outline: the L at 52% utilization of its core, as the bounding box of the die
# (plan: routed standard cells at most 1.15 mm2 with spares, macros 0.667 mm2, core L at most 3.51 mm2)
[[goal]]
figure = "die_area_um2"
max = 4400000
