# ============================================================================
# checks2.mk : flat timing and idle power checks and their tests
# ============================================================================

CHECK2_BUILD      ?= build/checks2
CHECK2_TOP_OUT    ?= build/signoff/bwca
CHECK2_LANE_OUT   ?= build/signoff/bwca_lane

# Flat timing reads the netlists and SPEF that sign-off writes for each
# level. Before a sign-off run they can be given directly, for example those
# that make level-views writes from the flow's databases.
CHECK2_TOP_NETLIST  ?= $(CHECK2_TOP_OUT)/layout/final.v
CHECK2_LANE_NETLIST ?= $(CHECK2_LANE_OUT)/layout/final.v
CHECK2_TOP_SPEF     ?= $(CHECK2_TOP_OUT)/parasitics/{corner}.spef
CHECK2_LANE_SPEF    ?= $(CHECK2_LANE_OUT)/parasitics/{corner}.spef

# Ideal clocks serve only until the levels have a clock tree.
CHECK2_CLOCKS       ?= propagated

# Idle power reads the routed levels from the flow, with the single SPEF
# that the flow extracts, which sign-off takes for its typical corner.
CHECK2_POWER_TOP    ?= build/bwca/results/asap7/bwca/base/6_final
CHECK2_POWER_LANE   ?= build/bwca_lane/results/asap7/bwca_lane/base/6_final

.PHONY: check-flat-timing check-idle-power level-views test-checks2

# ---------------------------------------------------------------- flat timing
check-flat-timing:
	python3 scripts/check_flat_timing.py \
	  --top-netlist $(CHECK2_TOP_NETLIST) --lane-netlist $(CHECK2_LANE_NETLIST) \
	  --top-spef '$(CHECK2_TOP_SPEF)' --lane-spef '$(CHECK2_LANE_SPEF)' \
	  --sdc func=flow/sdc/bwca_func.sdc --sdc shift=flow/sdc/bwca_shift.sdc \
	  --clocks $(CHECK2_CLOCKS) --out $(CHECK2_BUILD)/flat_timing

# ---------------------------------------------------------------- idle power
check-idle-power:
	python3 scripts/check_idle_power.py \
	  --top-netlist $(CHECK2_POWER_TOP).v --lane-netlist $(CHECK2_POWER_LANE).v \
	  --top-spef $(CHECK2_POWER_TOP).spef --lane-spef $(CHECK2_POWER_LANE).spef \
	  --sdc flow/sdc/bwca_func.sdc --out $(CHECK2_BUILD)/idle_power

# ---------------------------------------------------------------- views
# Netlist and SPEF of each level from a flow database: extracted once the
# level is routed, else estimated from the placement. For example
# make level-views CHECK2_STAGE=3_place, then the checks with
# CHECK2_TOP_NETLIST=build/checks2/views/bwca.v and so on.
CHECK2_STAGE        ?= 6_final
CHECK2_VIEWS        := $(CHECK2_BUILD)/views

LEVEL_VIEW          = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_COMMON=flow/common \
                      openroad -no_init -no_splash -exit scripts/level_views.tcl

level-views:
	mkdir -p $(CHECK2_VIEWS)
	VIEW_LEVEL=bwca_lane VIEW_DB=build/bwca_lane/results/asap7/bwca_lane/base/$(CHECK2_STAGE).odb \
	  VIEW_OUT=$(CHECK2_VIEWS)/bwca_lane $(LEVEL_VIEW)
	VIEW_LEVEL=bwca VIEW_DB=build/bwca/results/asap7/bwca/base/$(CHECK2_STAGE).odb \
	  VIEW_OUT=$(CHECK2_VIEWS)/bwca $(LEVEL_VIEW)

# ---------------------------------------------------------------- tests
# Each check must reject its bad input, kept under tests/cases/checks or
# made from the netlists above in the test's build folder.
test-checks2:
	scripts/test_checks2.sh $(CHECK2_BUILD)/test $(CHECK2_TOP_NETLIST) $(CHECK2_LANE_NETLIST) \
	  '$(CHECK2_TOP_SPEF)' '$(CHECK2_LANE_SPEF)' $(CHECK2_CLOCKS) $(CHECK2_POWER_TOP) $(CHECK2_POWER_LANE)
