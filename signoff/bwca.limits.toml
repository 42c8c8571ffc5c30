# Algieba-BWCA top level (bwca): the specification's targets
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_stream"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.8, 0.8]
output_ns = [0.9, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.9, 0.9]
output_ns = [0.8, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5 }

[[goal]]
figure = "bench_rb_cycles"
max = 10795

# Outline fixed at RTL freeze: die 349.488 x 219.24 um, core 347.328 x 217.08 um
# (1.6:1), 52% starting utilization at the first synthesis.
[[goal]]
figure = "die_area_um2"
min = 76621.0
max = 76622.5
