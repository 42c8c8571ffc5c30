# ============================================================================
# bwca_lane_eco.toml : sign-off configuration of the lane's kit-update ECO
# ============================================================================

include = "signoff/bwca_lane.limits.toml"
design = "designs/bwca_lane.json"

[files]
synth = "build/bwca_lane/results/asap7/bwca_lane/base/1_2_yosys.v"
odb   = "build/bwca_lane_eco/results/asap7/bwca_lane/base/6_final.odb"
gds   = "build/bwca_lane_eco/results/asap7/bwca_lane/base/6_final.gds"

# ---------------------------------------------------------------- frozen
# Placement is not held, because the next drive up of every banned buffer,
# inverter and clock gate is wider than the cell that it replaces, and it is
# legalized beside the old place. The ECO's own check holds the macros and
# the unchanged cells in place and counts the changes. No cell is removed.
[frozen]
start = "build/bwca_lane/results/asap7/bwca_lane/base/6_final.odb"
keep  = ["logic", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_removed"
max    = 0

# ---------------------------------------------------------------- corners
# The kit's corners, extracted with the update's rules (M2 to M7 raised by
# 10%). The kit has one set of rules for every corner.
[[corner]]
name = "SS"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit_update/rcx_patterns.rules"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/bwca_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/bwca_lane_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Every lane port is registered inside the lane. The top's distribution
# channel keeps up to 60% of the core period for its side of each path.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# The configured-weight memory is in the top, which the testbench runs
# around the lane.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their chains and the synthesized clock gates' test enables are inserted after synthesis"
