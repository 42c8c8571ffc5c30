# ============================================================================
# config.mk : ORFS configuration of the element lane
# ============================================================================

export DESIGN_NAME     = bwca_lane
export FLOW_LEVEL      = flow/bwca_lane
include flow/common/settings.mk

export SDC_FILE        = flow/sdc/bwca_lane_flow.sdc
export LAYER_PARASITICS_FILE = $(FLOW_LEVEL)/setup.tcl

# ---------------------------------------------------------------- sources
# The lane reads its own sources only. With the whole rtl/ folder, an edit
# of a top-level file alone changed the lane's netlist (the routed lane's
# 14,060 cells came out as 14,392 from the same lane sources), since the
# front end numbers its objects across every file it reads.
LANE_RTL               = rtl/bwca_pkg.sv rtl/bwca_lane.sv rtl/bwca_lane_booth.sv \
                         rtl/bwca_lane_capture.sv rtl/bwca_lane_cmul.sv rtl/bwca_lane_csa.sv \
                         rtl/bwca_rf_32x46.sv rtl/bwca_sram_256x128.sv
export VERILOG_FILES   = $(LANE_RTL) $(SYNTH_CLOCK_GATE)

# ---------------------------------------------------------------- macros
export ADDITIONAL_LEFS = $(SRAM_LEF_DIR)/fakeram_256x128.lef \
                         $(SRAM_LEF_DIR)/fakeregfile_32x46.lef
MACRO_LIBS             = $(SRAM_LIB_DIR)/fakeram_256x128.lib \
                         $(SRAM_LIB_DIR)/fakeregfile_32x46.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------- floorplan
# Two columns of two 16.72 x 84 um capture macros flush with the core edges
# and a 28.77 um logic channel between them. The channel is the only
# placeable area, hence the density. The die width is a multiple of both the
# site (0.054 um) and the top's 0.144 um macro grid.
export DIE_AREA        = 0 0 64.368 170.37
export CORE_AREA       = 1.08 1.08 63.288 169.29
export PLACE_DENSITY   = 0.72

# ---------------------------------------------------------------- pins and routing
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5 M3
export MAX_ROUTING_LAYER = M6

# ---------------------------------------------------------------- clock tree
# The routed lane was balanced in two passes that only added stages.
export CTS_BALANCE_PASSES = 2
export CTS_BALANCE_LATE   = 0

# The inputs' hold buffers crowd the channel's south end at the pin field,
# where 128 of 2,366 found no site within the default 100 rows, so the tree
# stage's legalization may move a cell up to 400 rows along the channel.
export CTS_DPL_DISPLACEMENT = 500 400

# ---------------------------------------------------------------- global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/grt_pre.tcl
