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

.PHONY: kit-update eco-lane eco-top signoff-eco checks-eco test-eco-check

# ---------------------------------------------------------------- kit update
kit-update: $(KIT_UPDATE)/banned.tsv

KIT              := $(FLOW_HOME)/platforms/asap7

$(KIT_UPDATE)/banned.tsv: eco/kit_update.py $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(wildcard $(KIT)/lib/NLDM/*_TT_nldm_*.lib*)
	python3 eco/kit_update.py --platform $(KIT) --out $(KIT_UPDATE)

# ---------------------------------------------------------------- lane
ECO_SCRIPTS      := eco/eco.tcl eco/eco_route.tcl eco/eco_repair.tcl eco/eco_finish.tcl eco/sessions.tcl \
                    eco/extract.tcl eco/margin.tcl flow/common/reroute.tcl flow/common/refresh_masters.tcl \
                    flow/common/route_finish.tcl flow/common/route_clean.tcl flow/common/extract_routed.tcl \
                    flow/common/clock_groups.tcl

# The ECO stage writes the replaced and repaired placement (6_0_eco_place).
# The reroute and the repair at the extracted parasitics each run in a
# session of their own. The repair's route is cleaned up by the frozen
# flow's clean-up routes (route_finish.tcl, each a session of its own)
# where it leaves markers, and eco_finish.tcl then stops on any marker
# left, swaps slow drivers' Vt, fills and writes 6_1_fill. The lane's
# one-pass rebuild had stopped with 169 markers after the repair's route,
# at two commits (run record "Element lane, kit update", section 12).
ECO_REPAIR_STEPS  = $(1) RUN_SCRIPT=eco/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair $(RUN) && \
                    $(1) ECO_OUTPUT=6_0_eco_repair RUN_SCRIPT=flow/common/route_finish.tcl \
                      RUN_LOG_NAME_STEM=eco_repair_finish $(RUN) && \
                    $(1) RUN_SCRIPT=eco/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish $(RUN)
# The lane's ECO splits clock leaves that reach more than 60 um or whose
# registers read more than 55 ps of clock slew at SS on the raised rules'
# extraction (sign-off's limit is 60 ps at TT, where the frozen lane's
# register clock pins read 0.95 of their SS slew), and sizes up the buffers
# whose loads pass 288 ps (90% of the limit) on the extracted wires after
# the repair (eco.tcl, eco_repair.tcl). The ECO, its reroute and its
# repair run at 12 threads, as the top's repair rounds do, whatever count
# the make is given, so that they repeat exactly.
LANE_ECO_STAGE    = $(LANE_ECO) ECO_START=$(LANE_RESULTS)/6_final.odb ECO_SDC=$(LANE_RESULTS)/6_final.sdc \
                    MARGIN_SDCS='flow/sdc/bwca_lane_func.sdc flow/sdc/bwca_lane_shift.sdc' \
                    ECO_LEAF_SPAN=60 ECO_LEAF_SLEW=55 ECO_UPSIZE_SLEW=288 NUM_CORES=12

$(LANE_ECO_RESULTS)/6_0_eco_place.odb: $(LANE_RESULTS)/6_final.odb $(KIT_UPDATE)/banned.tsv $(ECO_SCRIPTS)
	$(LANE_ECO_STAGE) RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(RUN)

$(LANE_ECO_RESULTS)/6_0_eco_route.odb: $(LANE_ECO_RESULTS)/6_0_eco_place.odb
	$(LANE_ECO_STAGE) RUN_SCRIPT=eco/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route $(RUN)

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_ECO_RESULTS)/6_0_eco_route.odb
	$(call ECO_REPAIR_STEPS,$(LANE_ECO_STAGE))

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

# The repair writes its routed database (6_0_eco_repair) and a filled copy
# (6_1_fill), which is kept as 6_0_eco_repair_fill for the clock round. The
# stage's target is that copy, written last, so that a build that is
# stopped within the stage does it again.
$(TOP_ECO_RESULTS)/6_0_eco_repair_fill.odb: $(TOP_ECO_RESULTS)/6_0_eco_route.odb
	$(call ECO_REPAIR_STEPS,$(TOP_ECO_STAGE))
	cp $(TOP_ECO_RESULTS)/6_1_fill.odb $@

# Clock round. The ECO replaces the tree's banned clock gates and buffers
# and reroutes their clock nets, and on the first top ECO that moved the
# top's registers from the skew pass's planned 735.1-803.1 ps to
# 729.0-838.0 ps at SS (flat skew 109.0 ps against 80 ps): one register
# behind a leaf-split buffer whose input net the reroute had lengthened
# from 128.3 to 176.2 um, and leaves at 800 to 811 ps. The round plans
# the top's clock stages again on the ECO's own routed wires (the raised
# rules' extraction) and the ECO lane's views (clock_plan.tcl, which moves
# a split buffer that no window can hold midway along its wire), makes the plan, repairs
# setup, slew and hold with the banned cells barred, and routes again
# only the touched nets; then the fill stage writes 6_1_fill. The window
# is 74 ps. The latest top leaf that has no stage to give up
# (clkbuf_leaf_21_clk_core_regs, 810.9 ps on the first top ECO) lies 17 ps
# after the lanes' latest register, and the window must hold the lanes'
# registers from 739.7 ps (as their views give them), so no 68 ps plan
# fits; 72 ps needed a stage in front of 2,876 registers, 74 ps needs four
# stages in front of 388 and the one split buffer moved.
TOP_ECO_CLOCK := NUM_CORES=12 ECO_SKEW_WINDOW=74 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=10 HOLD_ECO_MARGIN=10 \
                 ECO_NEW_PADDING=1 ECO_REROUTE_ALL=0 DETAILED_ROUTE_END_ITERATION=14 \
                 ECO_BANNED=$(abspath $(KIT_UPDATE))/dont_use.txt ECO_RC_DIR=$(abspath $(KIT_UPDATE))

# The round writes 6_0_eco_clock first and 6_1_fill last; its target is a
# stamp touched after both, so that a build that is stopped within the
# round does it again.
$(TOP_ECO_RESULTS)/6_0_eco_clock.done: $(TOP_ECO_RESULTS)/6_0_eco_repair_fill.odb $(HOLD_ECO_INPUTS) \
  flow/common/clock_plan.tcl eco/eco_fill.tcl
	$(TOP_ECO_STAGE) $(TOP_ECO_CLOCK) ECO_INPUT=6_0_eco_repair_fill ECO_OUTPUT=6_0_eco_clock \
	  RUN_SCRIPT=flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_eco_clock $(RUN)
	$(TOP_ECO_STAGE) NUM_CORES=12 ECO_OUTPUT=6_0_eco_clock RUN_SCRIPT=flow/common/route_finish.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_clock_finish $(RUN)
	$(TOP_ECO_STAGE) ECO_OUTPUT=6_0_eco_clock RUN_SCRIPT=eco/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_fill $(RUN)
	touch $@

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_0_eco_clock.done $(LANE_ECO_RESULTS)/6_final.gds
	$(TOP_ECO) do-6_report do-gds

eco-top: eco-lane $(TOP_ECO_RESULTS)/6_final.gds
	openroad -python -no_init eco/eco_check.py $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb \
	  $(KIT_UPDATE)/dont_use.txt $(TOP_ECO_WORK)/eco_check.txt

# ---------------------------------------------------------------- sign-off
# The top's levels check reads the lane's ECO run, so the lane goes first.
# Flat timing then reads both ECO levels' sign-off outputs, with the
# raised rules' parasitics that sign-off extracted.
signoff-eco: eco-top
	signoff run signoff/bwca_lane_eco.toml $(SIGNOFF_ARGS)
	signoff run signoff/bwca_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) check-flat-timing CHECK2_BUILD=build/checks2_eco CHECK2_TOP_OUT=build/signoff/bwca_eco \
	  CHECK2_LANE_OUT=build/signoff/bwca_lane_eco
	$(MAKE) checks-eco

# The project's own checks of the routed levels, on the ECO levels: SLVT
# share, scan shift through the frozen chains (the ECO keeps them; their
# lists are copied with their dates), and idle
# power on the flow's extraction with the raised rules.
checks-eco: eco-top $(LANE_ECO_RESULTS)/scan_chains.txt $(TOP_ECO_RESULTS)/scan_chains.txt
	$(MAKE) check-slvt check-scan-shift CHECK_STAGE=6_final CHECK_BUILD=build/checks_eco \
	  CHECK_LANE_BASE=$(LANE_ECO_RESULTS) CHECK_TOP_BASE=$(TOP_ECO_RESULTS)
	$(MAKE) check-idle-power CHECK2_BUILD=build/checks2_eco \
	  CHECK2_POWER_TOP=$(TOP_ECO_RESULTS)/6_final CHECK2_POWER_LANE=$(LANE_ECO_RESULTS)/6_final

$(LANE_ECO_RESULTS)/scan_chains.txt: $(LANE_RESULTS)/scan_chains.txt $(LANE_ECO_RESULTS)/6_0_eco_place.odb
	cp -p $< $@

$(TOP_ECO_RESULTS)/scan_chains.txt: $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO_RESULTS)/6_0_eco_place.odb
	cp -p $< $@
