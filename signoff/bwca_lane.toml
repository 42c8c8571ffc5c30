# ============================================================================
# bwca_lane.toml : sign-off configuration of the element lane
# ============================================================================

include = "signoff/bwca_lane.limits.toml"
design = "designs/bwca_lane.json"

[files]
synth = "build/bwca_lane/results/asap7/bwca_lane/base/1_2_yosys.v"
odb   = "build/bwca_lane/results/asap7/bwca_lane/base/6_final.odb"
gds   = "build/bwca_lane/results/asap7/bwca_lane/base/6_final.gds"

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
