# ============================================================================
# backend.mk : ORFS settings from the clock tree to the GDS
# ============================================================================

# ---------------------------------------------------------------- clock tree
# Timing is repaired in the tree's hook, after the SDC is read again, so
# that the port budgets count from the built tree. The stock flow unsets
# SDC_FILE before that step, hence the second name.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE         = $(SDC_FILE)
export PRE_CTS_TCL           = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL          = $(FLOW_COMMON)/cts_post.tcl

# The tree step drops the routing variables, and its hook routes globally
# with the platform's settings, so they are passed under names of its own.
export CTS_SIGNAL_LAYERS     = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CTS_CLOCK_LAYERS      = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Passes of the register-group balance after the tree, and whether late
# groups lose stages or hang higher (clock_balance.tcl).
export CTS_BALANCE_PASSES   ?= 3
export CTS_BALANCE_LATE     ?= 1

# The memories' inputs need about 63 ps of hold at the fast corner. Stock
# hold repair keeps 10 ps to spare, and the tree's hook asks for more.
export HOLD_SLACK_MARGIN     = 10

# ---------------------------------------------------------------- global route
# The stock repair at global route left the lane's incremental reroute
# disabling clock rules one net every three minutes for a quarter of an
# hour. The stage hook repairs slew and load alone.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/grt_post.tcl

# ---------------------------------------------------------------- finishing
export PRE_FINAL_REPORT_TCL  = $(FLOW_COMMON)/final_report.tcl
