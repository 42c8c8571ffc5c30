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

.PHONY: check-flat-timing check-idle-power level-views test-checks2 \
        hold-buffers hold-buffers-lane hold-buffers-top hold-buffers-lane-eco hold-buffers-top-eco \
        release-figures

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

# ---------------------------------------------------------------- hold buffers
# Cells that each stage added, hold buffers first, from the stage databases
# of HOLD_DB_BUILD, which may be another release's build folder. The
# ECO levels start from their frozen level's final database.
HOLD_DB_BUILD       ?= build
CHECK2_ECO_BUILD    ?= build/checks2_eco
HOLD_LANE_DIR       := $(HOLD_DB_BUILD)/bwca_lane/results/asap7/bwca_lane/base
HOLD_TOP_DIR        := $(HOLD_DB_BUILD)/bwca/results/asap7/bwca/base
HOLD_LANE_ECO_DIR   := $(HOLD_DB_BUILD)/bwca_lane_eco/results/asap7/bwca_lane/base
HOLD_TOP_ECO_DIR    := $(HOLD_DB_BUILD)/bwca_eco/results/asap7/bwca/base

HOLD_LANE           := $(addprefix $(HOLD_LANE_DIR)/,3_place 4_cts 5_1_grt 5_2_drt 5_route 6_final)
HOLD_TOP            := $(addprefix $(HOLD_TOP_DIR)/,3_place 4_cts 5_1_grt 5_2_drt 5_2_round 5_4_fix \
                       5_5_join 5_route 6_final)
HOLD_LANE_ECO       := $(HOLD_LANE_DIR)/6_final $(addprefix $(HOLD_LANE_ECO_DIR)/,6_0_eco_place \
                       6_0_eco_route 6_0_eco_repair 6_1_fill 6_final)
HOLD_TOP_ECO        := $(HOLD_TOP_DIR)/6_final $(addprefix $(HOLD_TOP_ECO_DIR)/,6_0_eco_place \
                       6_0_eco_route 6_0_eco_repair 6_0_eco_clock 6_1_fill 6_final)

HOLD_BUFFERS        = openroad -python -no_init -exit scripts/hold_buffers.py

# The stages built so far are read, and those still to come are named. A
# stage built after one that is missing stops the target, because its new
# cells would be counted against the wrong stage.
define hold_level
	@set -e; databases=""; absent=""; \
	for stage in $(3); do \
	  if [ -f $$stage.odb ]; then \
	    if [ -n "$$absent" ]; then \
	      echo "hold-buffers: $$stage.odb exists, but not$$absent"; exit 1; \
	    fi; \
	    databases="$$databases $$stage.odb"; \
	  else \
	    absent="$$absent $$(basename $$stage)"; \
	  fi; \
	done; \
	if [ -n "$$absent" ]; then echo "hold-buffers: $(2): not built yet:$$absent"; fi; \
	echo "$(HOLD_BUFFERS) --design $(1) --level $(2) --out $(4)$$databases"; \
	$(HOLD_BUFFERS) --design $(1) --level $(2) --out $(4) $$databases
endef

hold-buffers: hold-buffers-lane hold-buffers-top hold-buffers-lane-eco hold-buffers-top-eco

hold-buffers-lane:
	$(call hold_level,bwca_lane,bwca_lane,$(HOLD_LANE),$(CHECK2_BUILD)/hold_buffers/bwca_lane.json)

hold-buffers-top:
	$(call hold_level,bwca,bwca,$(HOLD_TOP),$(CHECK2_BUILD)/hold_buffers/bwca.json)

hold-buffers-lane-eco:
	$(call hold_level,bwca_lane,bwca_lane_eco,$(HOLD_LANE_ECO),$(CHECK2_ECO_BUILD)/hold_buffers/bwca_lane.json)

hold-buffers-top-eco:
	$(call hold_level,bwca,bwca_eco,$(HOLD_TOP_ECO),$(CHECK2_ECO_BUILD)/hold_buffers/bwca.json)

# ---------------------------------------------------------------- release figures
# Figures of the frozen and ECO designs from the checks above, with
# RELEASE_BUILD holding checks2 and checks2_eco. RELEASE_SIGNOFF may name
# sign-off report.json files, for the standard-cell area of their levels.
RELEASE_BUILD       ?= build
RELEASE_SIGNOFF     ?=
RELEASE_ARGS        ?=

release-figures:
	python3 scripts/release_figures.py --build $(RELEASE_BUILD) \
	  $(addprefix --signoff ,$(RELEASE_SIGNOFF)) --out $(RELEASE_BUILD)/release_figures.json $(RELEASE_ARGS)

# ---------------------------------------------------------------- tests
# Each check must reject its bad input, kept under tests/cases/checks or
# made from the netlists above in the test's build folder.
test-checks2:
	scripts/test_checks2.sh $(CHECK2_BUILD)/test $(CHECK2_TOP_NETLIST) $(CHECK2_LANE_NETLIST) \
	  '$(CHECK2_TOP_SPEF)' '$(CHECK2_LANE_SPEF)' $(CHECK2_CLOCKS) $(CHECK2_POWER_TOP) $(CHECK2_POWER_LANE)
