# ============================================================================
# eco.mk : kit-update ECO of the lane and the top
# ============================================================================

KIT_UPDATE       := build/kit_update
LANE_ECO_WORK    := build/bwca_lane_eco
TOP_ECO_WORK     := build/bwca_eco
LANE_ECO_RESULTS := $(LANE_ECO_WORK)/results/asap7/bwca_lane/base
TOP_ECO_RESULTS  := $(TOP_ECO_WORK)/results/asap7/bwca/base
LANE_ECO_VIEWS   := $(LANE_ECO_WORK)/views

# Each level's ECO runs ORFS on the frozen level's configuration in a work
# folder of its own. The final report extracts with the raised rules, and
# the top reads the lane's ECO views and GDS in place of the frozen ones.
ECO_ARGS          = KIT_UPDATE_DIR=$(KIT_UPDATE) RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules
LANE_ECO          = $(ORFS) DESIGN_CONFIG=flow/bwca_lane/config.mk WORK_HOME=$(LANE_ECO_WORK) $(ECO_ARGS)
TOP_ECO           = $(ORFS) DESIGN_CONFIG=flow/bwca/config.mk WORK_HOME=$(TOP_ECO_WORK) $(ECO_ARGS) \
                    LANE_VIEWS=$(LANE_ECO_VIEWS) ADDITIONAL_GDS=$(LANE_ECO_RESULTS)/6_final.gds

.PHONY: kit-update eco-lane eco-top signoff-eco test-eco-check

# ---------------------------------------------------------------- kit update
kit-update: $(KIT_UPDATE)/banned.tsv

KIT              := $(FLOW_HOME)/platforms/asap7

$(KIT_UPDATE)/banned.tsv: eco/kit_update.py $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(wildcard $(KIT)/lib/NLDM/*_TT_nldm_*.lib*)
	python3 eco/kit_update.py --platform $(KIT) --out $(KIT_UPDATE)

# ---------------------------------------------------------------- lane
ECO_SCRIPTS      := eco/eco.tcl eco/eco_route.tcl eco/eco_repair.tcl eco/sessions.tcl eco/extract.tcl \
                    eco/margin.tcl flow/common/reroute.tcl flow/common/refresh_masters.tcl

# The ECO stage writes the replaced and repaired placement (6_0_eco_place).
# The reroute and the repair at the extracted parasitics each run in a
# session of their own.
LANE_ECO_STAGE    = $(LANE_ECO) ECO_START=$(LANE_RESULTS)/6_final.odb ECO_SDC=$(LANE_RESULTS)/6_final.sdc \
                    MARGIN_SDCS='flow/sdc/bwca_lane_func.sdc flow/sdc/bwca_lane_shift.sdc'

$(LANE_ECO_RESULTS)/6_0_eco_place.odb: $(LANE_RESULTS)/6_final.odb $(KIT_UPDATE)/banned.tsv $(ECO_SCRIPTS)
	$(LANE_ECO_STAGE) RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(RUN)

$(LANE_ECO_RESULTS)/6_0_eco_route.odb: $(LANE_ECO_RESULTS)/6_0_eco_place.odb
	$(LANE_ECO_STAGE) RUN_SCRIPT=eco/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route $(RUN)

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_ECO_RESULTS)/6_0_eco_route.odb
	$(LANE_ECO_STAGE) RUN_SCRIPT=eco/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair $(RUN)

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_RESULTS)/6_1_fill.odb
	$(LANE_ECO) do-6_report do-gds

# The frozen flow's view script, one corner a session, extracting the ECO
# layout with the raised rules. The abstract is written as .lef.new, and the
# ECO keeps the frozen scan chains.
$(LANE_ECO_VIEWS)/bwca_lane.lef: $(LANE_ECO_RESULTS)/6_final.gds flow/common/abstract.tcl
	mkdir -p $(LANE_ECO_VIEWS)
	$(LANE_ECO) CORNERS=slow VIEW_DIR=$(LANE_ECO_VIEWS) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	$(LANE_ECO) CORNERS=fast VIEW_DIR=$(LANE_ECO_VIEWS) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	$(LANE_ECO) CORNERS=typical VIEW_DIR=$(LANE_ECO_VIEWS) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	cmp -s $(LANE_ECO_VIEWS)/bwca_lane.lef.new $(LANE_ECO_VIEWS)/bwca_lane.lef \
	  || cp $(LANE_ECO_VIEWS)/bwca_lane.lef.new $(LANE_ECO_VIEWS)/bwca_lane.lef
	cp $(LANE_RESULTS)/scan_chains.txt $(LANE_ECO_VIEWS)/bwca_lane_scan.txt

eco-lane: $(LANE_ECO_VIEWS)/bwca_lane.lef eco/eco_check.py
	openroad -python -no_init eco/eco_check.py $(LANE_RESULTS)/6_final.odb $(LANE_ECO_RESULTS)/6_final.odb \
	  $(KIT_UPDATE)/dont_use.txt $(LANE_ECO_WORK)/eco_check.txt

# The frozen lane, taken as its own ECO, still holds every banned instance,
# and the check must reject it. This target passes only when it does.
test-eco-check: $(KIT_UPDATE)/banned.tsv
	@if openroad -python -no_init eco/eco_check.py $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.odb \
	  $(KIT_UPDATE)/dont_use.txt $(LANE_ECO_WORK)/eco_check_bad.txt; then \
	  echo "eco_check accepted the frozen lane as its own ECO"; exit 1; \
	else \
	  echo "eco_check rejected the frozen lane as its own ECO, as it must"; \
	fi

# ---------------------------------------------------------------- top
# The cells that the top's ECO adds or moves keep out of the 8 um bands at
# the lanes' pin edges, as in the closing round, where the lanes' pins meet
# the buses to the lanes beyond and the routed round left its markers.
TOP_ECO_STAGE     = $(TOP_ECO) ECO_START=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc \
                    MARGIN_SDCS='flow/sdc/bwca_func.sdc flow/sdc/bwca_shift.sdc' \
                    ECO_PIN_KEEPOUT=8 ECO_PIN_KEEPOUT_MARGIN=22 ECO_PIN_KEEPOUT_MASTERS=bwca_lane

$(TOP_ECO_RESULTS)/6_0_eco_place.odb: $(TOP_RESULTS)/6_final.odb $(KIT_UPDATE)/banned.tsv $(ECO_SCRIPTS) $(LANE_ECO_VIEWS)/bwca_lane.lef
	$(TOP_ECO_STAGE) RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(RUN)

$(TOP_ECO_RESULTS)/6_0_eco_route.odb: $(TOP_ECO_RESULTS)/6_0_eco_place.odb
	$(TOP_ECO_STAGE) RUN_SCRIPT=eco/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route $(RUN)

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_0_eco_route.odb
	$(TOP_ECO_STAGE) RUN_SCRIPT=eco/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair $(RUN)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb $(LANE_ECO_RESULTS)/6_final.gds
	$(TOP_ECO) do-6_report do-gds

eco-top: eco-lane $(TOP_ECO_RESULTS)/6_final.gds
	openroad -python -no_init eco/eco_check.py $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb \
	  $(KIT_UPDATE)/dont_use.txt $(TOP_ECO_WORK)/eco_check.txt

# ---------------------------------------------------------------- sign-off
# The top's levels check reads the lane's ECO run, so the lane goes first.
signoff-eco: eco-top
	signoff run signoff/bwca_lane_eco.toml
	signoff run signoff/bwca_eco.toml
