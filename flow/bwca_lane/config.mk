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
# and a 24.45 um logic channel between them. The channel is the only
# placeable area, hence the density.
export DIE_AREA        = 0 0 60.048 170.37
export CORE_AREA       = 1.08 1.08 58.968 169.29
export PLACE_DENSITY   = 0.72

# ---------------------------------------------------------------- pins and routing
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5 M3
export MAX_ROUTING_LAYER = M6

# ---------------------------------------------------------------- clock tree
# The tree above the clock gates is built by the lane's own script. Late
# groups give up stages or hang higher, since the root gate's enable
# register keeps the tree builder's delay chain.
export CTS_TREE_TCL       = $(FLOW_LEVEL)/clock_tree.tcl
export CTS_ROUTED_BALANCE = 1
export CTS_ROOT_GATE      = ICGx8DC_ASAP7_75t_L
export CTS_BALANCE_PASSES = 3
export CTS_BALANCE_LATE   = 1
export CTS_BALANCE_STEP   = 30.0
export CTS_BALANCE_FIXED  = 1

# Chains are ordered by clock arrival once the tree stands, and register
# inputs that miss hold by more than 15 ps take one delay cell first.
export CTS_SCAN_ORDER_TCL = $(FLOW_LEVEL)/scan_order.tcl
export CTS_HOLD_CELL      = HB4xp67_ASAP7_75t_R
