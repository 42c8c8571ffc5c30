# ============================================================================
# config.mk : ORFS configuration of the top level
# ============================================================================

export DESIGN_NAME     = bwca
export FLOW_LEVEL      = flow/bwca
include flow/common/settings.mk

export SDC_FILE        = flow/sdc/bwca_flow.sdc
export LAYER_PARASITICS_FILE = $(FLOW_LEVEL)/setup.tcl

# ---------------------------------------------------------------- synthesis
# Register arrays go to flops before generic synthesis, so that every word
# keeps its own name in the netlist.
export SYNTH_MAP_ARRAYS = 1

# ---------------------------------------------------------------- macros
# The lane is synthesized on its own, so the top reads it as a black box and
# places the views of its build.
export SYNTH_BLACKBOXES = bwca_lane
LANE_VIEWS             = build/bwca_lane/views
export ADDITIONAL_LEFS = $(SRAM_LEF_DIR)/fakeram_256x128.lef \
                         $(SRAM_LEF_DIR)/fakeram_256x64.lef \
                         $(LANE_VIEWS)/bwca_lane.lef
MACRO_LIBS             = $(SRAM_LIB_DIR)/fakeram_256x128.lib \
                         $(SRAM_LIB_DIR)/fakeram_256x64.lib
BLOCK_SLOW_VIEWS       = $(LANE_VIEWS)/bwca_lane_slow.lib
BLOCK_FAST_VIEWS       = $(LANE_VIEWS)/bwca_lane_fast.lib

# The lanes' clock pins are clocked by a branch of their own, aligned with
# the lane's register insertion from its routed views.
export CTS_BRANCH_TCL      = $(FLOW_LEVEL)/lane_clock.tcl
export LANE_INSERTION_SLOW = $(LANE_VIEWS)/bwca_lane_insertion_slow.txt
export LANE_INSERTION_FAST = $(LANE_VIEWS)/bwca_lane_insertion_fast.txt

# The clock gates are balanced on global-route parasitics, which see the
# detours around the lanes that the placement estimate does not.
export CTS_ROUTED_BALANCE  = 1
# The lane's register file is inside the black box, but its wrapper is among
# the sources that the front end reads, so synthesis needs the cell too.
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SRAM_LIB_DIR)/fakeregfile_32x46.lib
export ADDITIONAL_GDS  = build/bwca_lane/results/asap7/bwca_lane/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------- floorplan
# The core holds 1.6 times its height in width, and the cells of both levels
# with all 23 macros fill 52% of it at the first synthesis.
export DIE_AREA        = 0 0 349.488 219.24
export CORE_AREA       = 1.08 1.08 348.408 218.16
export PLACE_DENSITY   = 0.55

# The rows within LANE_PIN_FIELD um under the lanes' pin fields take no
# cells, and the lanes' clock branch runs below them.
export POST_TAPCELL_TCL = $(FLOW_LEVEL)/pin_fields.tcl
export LANE_PIN_FIELD   = 8.0

# ---------------------------------------------------------------- pins and routing
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5
export MAX_ROUTING_LAYER = M7

