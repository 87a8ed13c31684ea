kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "shift_ph*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_core"
modes = ["func", "shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[goal]]
figure = "bench_sustained_picks_per_cycle"
min = 6.0

[[goal]]
figure = "bench_peak_picks_per_cycle"
min = 8

[[goal]]
figure = "bench_local_dependent_gap_cycles"
max = 1

[[goal]]
figure = "bench_remote_dependent_gap_cycles"
max = 4

# Outline at RTL freeze: two columns of four slices of 79.92 x 159.84 um,
# 5.4 um channels and a 40 um spine, 202.014 x 666.36 um
[[goal]]
figure = "die_area_um2"
max = 134615
