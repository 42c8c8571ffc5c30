# ============================================================================
# settings.mk : ORFS settings shared by both levels
# ============================================================================

export PLATFORM      = asap7
export FLOW_COMMON   = flow/common

# The first Vt named gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT  = LVT RVT SLVT

# ---------------------------------------------------------------- libraries
SRAM_LEF_DIR         = $(FLOW_HOME)/platforms/asap7/lef
SRAM_LIB_DIR         = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Timing runs at the slow corner for setup and the fast one for hold. The
# SRAM views are typical only and are loaded in both. The typical list
# serves the views of a hardened block.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_VIEWS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_SCRIPT         = $(FLOW_COMMON)/synth.tcl
export SYNTH_CLOCK_GATE     = $(FLOW_COMMON)/bwca_clock_gate_icg.v
export VERILOG_FILES        = rtl/bwca_pkg.sv \
                              $(filter-out rtl/bwca_pkg.sv rtl/bwca_clock_gate.sv,$(sort $(wildcard rtl/*.sv))) \
                              $(SYNTH_CLOCK_GATE)

# Adders go through the Kogge-Stone map instead of the kit's full adders,
# and ABC's area script, which maps for delay, gave the fewest cells at the
# same slack on the lane.
export SYNTH_ARGS            = -booth
export SYNTH_DONT_USE        = *_ASAP7_75t_SL
export ADDER_MAP_FILE        =
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CLOCK_GATE_CELL       = ICGx2_ASAP7_75t_L
export DFF_LIB_FILE          = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_MIN_FLOPS  = 8
export SCAN_OUT_BUFFER       = BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------- floorplan
# Tap insertion cuts the rows 1.08 um (four rows) from every macro, which is
# the macros' keep-out.
export PLACE_SITE            = asap7sc7p5t
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08

# ---------------------------------------------------------------- placement
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT       = 100

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------- stage hooks
export POST_FLOORPLAN_TCL    = $(FLOW_LEVEL)/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_LEVEL)/macros.tcl
export PDN_TCL               = $(FLOW_LEVEL)/pdn.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LEVEL)/scan.tcl
export PRE_IO_PLACEMENT_TCL  = $(FLOW_LEVEL)/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_LEVEL)/clock.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/supplies.tcl
export POST_RESIZE_TCL       = $(FLOW_COMMON)/repair_placed.tcl

# Settings from the clock tree on, kept apart so that they rerun only the
# stages that read them.
include $(FLOW_COMMON)/backend.mk
