# ============================================================================
# bwca.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/bwca.limits.toml"
design = "designs/bwca.json"

[files]
synth = "build/bwca/results/asap7/bwca/base/1_2_yosys.v"
odb   = "build/bwca/results/asap7/bwca/base/6_final.odb"
gds   = "build/bwca/results/asap7/bwca/base/6_final.gds"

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

# The hardened lane, placed four times, with the views of its own build.
[[macro]]
name = "bwca_lane"
lef  = "build/bwca_lane/views/bwca_lane.lef"
gds  = "build/bwca_lane/results/asap7/bwca_lane/base/6_final.gds"
lib  = { slow = "build/bwca_lane/views/bwca_lane_slow.lib", typical = "build/bwca_lane/views/bwca_lane_typical.lib", fast = "build/bwca_lane/views/bwca_lane_fast.lib" }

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
