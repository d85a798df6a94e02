# Savanna-NLM top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# functional port budgets, by interface
[[timing.port]]
name = "color_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mono_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "luma_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clock, reset and test ports in function
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_mpixels_per_s"
min = 607.0

# outline at RTL freeze: 537.624 x 282.960 um, about 1.9:1
[[goal]]
figure = "die_area_um2"
max = 152127
