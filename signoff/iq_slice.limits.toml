kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

[[goal]]
figure = "bench_local_dependent_gap_cycles"
max = 1

# Outline at RTL freeze: 52% starting utilization of the frozen RTL's
# synthesized cells, 1:2, 79.92 x 159.84 um
[[goal]]
figure = "die_area_um2"
max = 12775
