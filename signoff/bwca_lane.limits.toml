# Algieba-BWCA element lane (bwca_lane): the specification's targets
kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_32x46 = 1.5 }
