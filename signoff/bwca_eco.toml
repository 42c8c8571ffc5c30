# ============================================================================
# bwca_eco.toml : sign-off configuration of the top's kit-update ECO
# ============================================================================

include = "signoff/bwca.limits.toml"
design = "designs/bwca.json"

[files]
synth = "build/bwca/results/asap7/bwca/base/1_2_yosys.v"
odb   = "build/bwca_eco/results/asap7/bwca/base/6_final.odb"
gds   = "build/bwca_eco/results/asap7/bwca/base/6_final.gds"

# ---------------------------------------------------------------- frozen
# Placement is not held, because the next drive up of every banned buffer,
# inverter and clock gate is wider than the cell that it replaces, and it is
# legalized beside the old place. The ECO's own check holds the macros and
# the unchanged cells in place and counts the changes. No cell is removed.
[frozen]
start = "build/bwca/results/asap7/bwca/base/6_final.odb"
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
sdc  = ["flow/sdc/bwca_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/bwca_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# The hardened lane, placed four times, with the views of its own ECO.
[[macro]]
name = "bwca_lane"
lef  = "build/bwca_lane_eco/views/bwca_lane.lef"
gds  = "build/bwca_lane_eco/results/asap7/bwca_lane/base/6_final.gds"
lib  = { slow = "build/bwca_lane_eco/views/bwca_lane_slow.lib", typical = "build/bwca_lane_eco/views/bwca_lane_typical.lib", fast = "build/bwca_lane_eco/views/bwca_lane_fast.lib" }

# ---------------------------------------------------------------- crossings
# Test mode passes both reset pins around their synchronizers and into the
# other domain. The pins stay static while the chains shift.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_stream_n"]
reason = "test mode bypasses the reset synchronizers, and the reset pins are held static during shift"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_stream_n"]
reason = "each pin reset asserts its own domain asynchronously and is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_reset.u_core_rst_sync.sync_out", "u_reset.u_stream_rst_sync.sync_out"]
reason = "each domain's reset state reaches the other domain through its two-flop far-reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest_fifo.wptr_gray", "u_ingest_fifo.rptr_gray", "u_record_fifo.wptr_gray", "u_record_fifo.rptr_gray", "u_serializer.sent_gray"]
reason = "Gray-coded FIFO pointers and the serializer's Gray count of records sent, each read through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ingest_fifo.mem", "u_record_fifo.mem"]
reason = "FIFO storage words are written in one domain and read in the other only behind the synchronized write pointer"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their chains through the lanes and the synthesized clock gates' test enables are inserted after synthesis"
