# Savanna-NLM compute tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# outline at RTL freeze: 68.742 x 95.310 um, 58% utilization at 1.39:1
[[goal]]
figure = "die_area_um2"
max = 6552
