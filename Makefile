# ============================================================================
# Makefile : flow runs, project checks and CI of Algieba-BWCA
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

# Each ORFS run uses this many threads; detailed routing repeats exactly only
# at a fixed count. CI runs the two levels side by side with 4 each.
NUM_CORES    ?= 8

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME

# The platform's list, minus the scan flops that the scan step sizes, plus
# DFFHQx4 (no scan twin) and the falling-edge flops.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# ORFS steps of one level run in order, also when CI runs the levels side
# by side with -j.
ORFS          = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Own scripts run through ORFS's run target, whose pipe into tee hides the
# exit status unless the shell keeps it.
RUN           = SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run
LANE          = $(ORFS) DESIGN_CONFIG=flow/bwca_lane/config.mk WORK_HOME=build/bwca_lane
TOP           = $(ORFS) DESIGN_CONFIG=flow/bwca/config.mk WORK_HOME=build/bwca LANE_VIEWS=$(LANE_VIEWS)

LANE_RESULTS := build/bwca_lane/results/asap7/bwca_lane/base
TOP_RESULTS  := build/bwca/results/asap7/bwca/base
LANE_VIEWS   := build/bwca_lane/views

RTL          := $(sort $(wildcard rtl/*.sv))

# What each stage reads besides the stage before it
SYNTH_FLOW   := flow/common/synth.tcl flow/common/bwca_clock_gate_icg.v flow/common/settings.mk
SYNTH_INPUTS := $(RTL) $(SYNTH_FLOW)
# The lane's synthesis reads its own sources only (flow/bwca_lane/config.mk).
LANE_SYNTH_INPUTS := rtl/bwca_pkg.sv $(wildcard rtl/bwca_lane*.sv) rtl/bwca_rf_32x46.sv \
                     rtl/bwca_sram_256x128.sv $(SYNTH_FLOW)
PLAN_INPUTS  := flow/common/scan.tcl flow/common/setup.tcl
PLACE_INPUTS := flow/common/place.tcl flow/common/repair_placed.tcl flow/common/supplies.tcl
CTS_INPUTS   := flow/common/backend.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl
GRT_INPUTS   := flow/common/grt_post.tcl
FINAL_INPUTS := flow/common/final_report.tcl
HOLD_ECO_INPUTS := flow/common/hold_eco.tcl flow/common/clock_groups.tcl flow/common/extract_routed.tcl \
                   flow/common/refresh_masters.tcl flow/common/route_clean.tcl \
                   flow/common/route_finish.tcl

.PHONY: all lane top lane-steps top-steps lane-synth lane-floorplan lane-place lane-cts \
        lane-global-route lane-route lane-final lane-abstract \
        top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-final \
        pictures signoff signoff-lane signoff-top signoff-checks signoff-flat \
        check-flow check-lane-flow check-floorplan test-floorplan-check test-clock-groups early signoff-quick ci clean

all: top-final

# Reruns ORFS steps of one level without their dependency checks, for
# example make lane-steps STEPS="do-3_3_place_gp do-3_4_place_resized".
lane-steps:
	$(LANE) $(STEPS)

top-steps:
	$(TOP) $(STEPS)

# ---------------------------------------------------------------- lane
# Both levels run ORFS step by step, with the dependencies on the flow's
# own scripts kept here, since ORFS does not see them.
lane-synth: $(LANE_RESULTS)/1_2_yosys.v

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_SYNTH_INPUTS) flow/bwca_lane/config.mk flow/sdc/bwca_lane_flow.sdc flow/sdc/bwca_lane_func.sdc
	$(LANE) $(LANE_RESULTS)/clock_period.txt
	$(LANE) do-yosys-canonicalize do-yosys

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_2_yosys.v $(PLAN_INPUTS) $(wildcard flow/bwca_lane/*.tcl)
	$(LANE) do-1_synth do-floorplan

lane-place: $(LANE_RESULTS)/3_place.odb

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(LANE) do-place

lane-cts: $(LANE_RESULTS)/4_cts.odb

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(CTS_INPUTS)
	$(LANE) do-cts

lane-global-route: $(LANE_RESULTS)/5_1_grt.odb

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(GRT_INPUTS)
	$(LANE) do-5_1_grt

lane-route: $(LANE_RESULTS)/5_route.odb

# The router's result is kept as 5_2_drt.odb. The hold ECO reads it and
# writes 5_2_route.odb, which the fill stage reads, so a change of the ECO
# alone does not route the lane again.
$(LANE_RESULTS)/5_2_drt.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE) do-5_2_route
	cp $(LANE_RESULTS)/5_2_route.odb $@

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_2_drt.odb $(HOLD_ECO_INPUTS)
	$(LANE) RUN_SCRIPT=flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_2_hold_eco $(RUN)
	$(LANE) RUN_SCRIPT=flow/common/route_finish.tcl RUN_LOG_NAME_STEM=5_2_hold_eco_finish $(RUN)
	$(LANE) do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: $(LANE_RESULTS)/6_final.gds

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb $(FINAL_INPUTS)
	$(LANE) do-finish do-gds

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/6_final.gds ;

# Views of the routed lane for the top, written one corner a session so
# that each view keeps its own clock-to-output. The LEF replaces the last
# one only when it differs, so that a new route alone reruns the top from
# its tree and not from its floorplan.
lane-abstract: $(LANE_VIEWS)/views.stamp

# CI sets LANE_VIEW_STAGE = 3_place and takes the views of the placed lane.
LANE_VIEW_STAGE ?= 6_final
LANE_VIEW_INPUT := $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_RESULTS)/6_final.gds,$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb)

$(LANE_VIEWS)/views.stamp: $(LANE_VIEW_INPUT) flow/common/abstract.tcl
	mkdir -p $(LANE_VIEWS)
	$(LANE) CORNERS=slow VIEW_DIR=$(LANE_VIEWS) VIEW_STAGE=$(LANE_VIEW_STAGE) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	$(LANE) CORNERS=fast VIEW_DIR=$(LANE_VIEWS) VIEW_STAGE=$(LANE_VIEW_STAGE) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	$(LANE) CORNERS=typical VIEW_DIR=$(LANE_VIEWS) VIEW_STAGE=$(LANE_VIEW_STAGE) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	cmp -s $(LANE_VIEWS)/bwca_lane.lef.new $(LANE_VIEWS)/bwca_lane.lef \
	  || cp $(LANE_VIEWS)/bwca_lane.lef.new $(LANE_VIEWS)/bwca_lane.lef
	cmp -s $(LANE_RESULTS)/scan_chains.txt $(LANE_VIEWS)/bwca_lane_scan.txt \
	  || cp $(LANE_RESULTS)/scan_chains.txt $(LANE_VIEWS)/bwca_lane_scan.txt
	touch $@

$(LANE_VIEWS)/bwca_lane.lef $(LANE_VIEWS)/bwca_lane_scan.txt: $(LANE_VIEWS)/views.stamp ;

lane: lane-abstract

# ---------------------------------------------------------------- top
# The top is synthesized with the lane as a black box, so it does not wait
# for the lane's views.
top-synth: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(SYNTH_INPUTS) flow/bwca/config.mk flow/sdc/bwca_flow.sdc flow/sdc/bwca_func.sdc
	$(TOP) $(TOP_RESULTS)/clock_period.txt
	$(TOP) do-yosys-canonicalize do-yosys

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(LANE_VIEWS)/bwca_lane.lef $(PLAN_INPUTS) $(wildcard flow/bwca/*.tcl)
	$(TOP) do-1_synth do-floorplan

top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_INPUTS) $(LANE_VIEWS)/bwca_lane_scan.txt
	$(TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree is balanced against the lanes' own insertion delay, which their
# timing views carry.
LANE_TIMING  := $(LANE_VIEWS)/bwca_lane_slow.lib $(LANE_VIEWS)/bwca_lane_fast.lib $(LANE_VIEWS)/bwca_lane_typical.lib

$(LANE_TIMING): $(LANE_VIEWS)/views.stamp ;

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(CTS_INPUTS) flow/bwca/lane_clock.tcl $(LANE_TIMING)
	$(TOP) do-cts

top-global-route: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(GRT_INPUTS)
	$(TOP) do-5_1_grt

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_2_drt.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $@

# The top's routed database gets one post-route repair round. It splits
# clock leaves whose slew exceeds 55 ps at SS (sign-off's limit is 60 ps at
# TT), plans the clock stages that bring the registers of both levels into
# a 68 ps window at SS (clock_plan.tcl; the flat skew limit is 80 ps),
# repairs slew with 15% and setup with 15 ps to spare on the routed
# extraction, and hold with 10 ps. New and resized cells keep out of an
# 8 um band at each lane's pin edge, and only the touched nets and their
# neighbours' are routed again, in at most 15 passes. TOP_HOLD_ECO = 0
# passes the router's result on unchanged.
TOP_HOLD_ECO ?= 1
TOP_ROUND := NUM_CORES=12 ECO_CLOCK_SLEW=55 ECO_CLOCK_SPAN=30 ECO_SKEW_WINDOW=68 \
             ECO_SETUP_MARGIN=15 ECO_SLEW_MARGIN=15 HOLD_ECO_MARGIN=10 \
             ECO_PIN_KEEPOUT=8 ECO_PIN_KEEPOUT_MARGIN=22 ECO_PIN_KEEPOUT_MASTERS=bwca_lane ECO_NEW_PADDING=1 \
             ECO_REROUTE_ALL=0 DETAILED_ROUTE_END_ITERATION=14

# The last violations after the round's route are repaired by one more
# pass of the same stage on its routed, filled database, with the same
# keep-out bands but no clock plan and no leaf split. Hold keeps only 3 ps,
# so that the pass buffers the endpoints that miss and leaves the hundreds
# within 10 ps alone.
TOP_CLOSING_FIX := NUM_CORES=12 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=15 HOLD_ECO_MARGIN=3 \
                   ECO_PIN_KEEPOUT=8 ECO_PIN_KEEPOUT_MARGIN=22 ECO_PIN_KEEPOUT_MASTERS=bwca_lane ECO_NEW_PADDING=1 \
                   ECO_REROUTE_ALL=0 DETAILED_ROUTE_END_ITERATION=14

# The round reads its clock plan before it splits clock leaves, and a split
# adds a stage in front of its leaf's registers. The fifth run's round split
# the net to lanes 2 and 3 (the split now skips a block's pins), and put
# those lanes 20 and 37 ps after the other two. The join pass takes such
# split buffers out and routes the changed clock nets again (it passes an
# unsplit database on unchanged); the skew pass then plans again on the tree
# as the earlier passes left it, and repairs hold with 6 ps to spare.
TOP_JOIN_PASS := NUM_CORES=12 ECO_JOIN_BLOCK_CLOCKS=1 ECO_REPAIR=0 ECO_REROUTE_ALL=0 DETAILED_ROUTE_END_ITERATION=14
# The kit-update ECO keeps this clock tree, so the skew pass plans for the
# ECO's case too: the database extracted with the update's raised rules and
# the ECO lane's views (eco/eco.mk builds both), in a second 68 ps window.
TOP_PLAN_RULES2 := build/kit_update/rcx_patterns.rules
TOP_PLAN_VIEWS2 := build/bwca_lane_eco/views
TOP_SKEW_PASS := NUM_CORES=12 ECO_SKEW_WINDOW=68 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=15 HOLD_ECO_MARGIN=6 \
                 ECO_PIN_KEEPOUT=8 ECO_PIN_KEEPOUT_MARGIN=22 ECO_PIN_KEEPOUT_MASTERS=bwca_lane ECO_NEW_PADDING=1 \
                 ECO_REROUTE_ALL=0 DETAILED_ROUTE_END_ITERATION=14 \
                 ECO_PLAN_RULES2=$(abspath $(TOP_PLAN_RULES2)) ECO_PLAN_VIEWS2=$(abspath $(TOP_PLAN_VIEWS2))

# Each pass is a make target of its own, which writes its database last
# (a copy of the filled 5_route.odb), so that a build that is stopped
# goes on from the last pass that ended. Only the skew pass reads the ECO
# lane's views, so the round, the fix-up and the join pass can run while
# the lane's ECO is still being built.
TOP_PASS_INPUTS := $(LANE_VIEWS)/bwca_lane.lef $(HOLD_ECO_INPUTS) flow/common/clock_plan.tcl
TOP_FILL_ROUTE   = $(TOP) do-5_3_fillcell do-5_route do-5_route.sdc

ifeq ($(TOP_HOLD_ECO),1)
$(TOP_RESULTS)/5_2_round.odb: $(TOP_RESULTS)/5_2_drt.odb $(TOP_PASS_INPUTS)
	$(TOP) $(TOP_ROUND) ECO_INPUT=5_2_drt ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_2_round $(RUN)
	$(TOP) NUM_CORES=12 ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/route_finish.tcl RUN_LOG_NAME_STEM=5_2_round_finish $(RUN)
	$(TOP_FILL_ROUTE)
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP_RESULTS)/5_4_fix.odb: $(TOP_RESULTS)/5_2_round.odb
	$(TOP) $(TOP_CLOSING_FIX) ECO_INPUT=5_2_round ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_closing_fix $(RUN)
	$(TOP) NUM_CORES=12 ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/route_finish.tcl RUN_LOG_NAME_STEM=5_4_closing_fix_finish $(RUN)
	$(TOP_FILL_ROUTE)
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP_RESULTS)/5_5_join.odb: $(TOP_RESULTS)/5_4_fix.odb
	$(TOP) $(TOP_JOIN_PASS) ECO_INPUT=5_4_fix ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_join $(RUN)
	$(TOP) NUM_CORES=12 ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/route_finish.tcl RUN_LOG_NAME_STEM=5_5_join_finish $(RUN)
	$(TOP_FILL_ROUTE)
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_5_join.odb $(TOP_PLAN_VIEWS2)/bwca_lane.lef
	$(TOP) $(TOP_SKEW_PASS) ECO_INPUT=5_5_join ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_6_skew $(RUN)
	$(TOP) NUM_CORES=12 ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/route_finish.tcl RUN_LOG_NAME_STEM=5_6_skew_finish $(RUN)
	$(TOP_FILL_ROUTE)
else
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_drt.odb $(LANE_VIEWS)/bwca_lane.lef
	cp $< $(TOP_RESULTS)/5_2_route.odb
	$(TOP_FILL_ROUTE)
endif

top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(FINAL_INPUTS) $(LANE_RESULTS)/6_final.gds
	$(TOP) do-finish do-gds

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds ;

top: top-final

# ---------------------------------------------------------------- flow checks
# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies fail the run.
check-flow: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP) CHECK_DB=3_3_place_gp.odb RUN_SCRIPT=flow/common/check_stage.tcl RUN_LOG_NAME_STEM=check_stage $(RUN)

check-lane-flow: $(LANE_RESULTS)/3_place.odb
	$(LANE) CHECK_DB=3_place.odb RUN_SCRIPT=flow/common/check_stage.tcl RUN_LOG_NAME_STEM=check_stage $(RUN)

# ---------------------------------------------------------------- project checks
# The top is checked at its latest placement: global in CI, detailed once
# make top-place has run since.
TOP_PLACED    = $(shell ls -t $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_3_place_gp.odb 2>/dev/null | head -1)

check-floorplan: $(LANE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_3_place_gp.odb
	openroad -python -no_init scripts/floorplan_facts.py bwca_lane $(LANE_RESULTS)/3_place.odb build/bwca_lane/floorplan_facts.json
	openroad -python -no_init scripts/floorplan_facts.py bwca $(TOP_PLACED) build/bwca/floorplan_facts.json
	python3 scripts/check_floorplan.py build/bwca_lane/floorplan_facts.json build/bwca/floorplan_facts.json

# The check must reject the recorded bad floorplan; this target passes only
# when it does.
test-floorplan-check:
	@if python3 scripts/check_floorplan.py --no-pending tests/cases/floorplan_bad/facts.json; then \
	  echo "check_floorplan accepted a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

# The grouping of a split clock net's registers (clock_groups.tcl), on the
# lane's leaf that an earlier split got wrong and on random draws.
test-clock-groups:
	tclsh scripts/test_clock_groups.tcl

# ---------------------------------------------------------------- sign-off
signoff-quick:
	signoff run signoff/bwca_lane.toml --only lock,design,bench,coverage,mutants -j 4
	signoff run signoff/bwca.toml --only lock,design,bench,coverage,mutants -j 4

# The top's levels check reads the lane's own run, so the lane goes first.
# The kit-update ECO of both levels follows, with its own sign-off runs and
# flat timing (eco/eco.mk). A release build that renews the recorded figures
# runs make signoff SIGNOFF_ARGS=--record and commits runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: signoff-lane signoff-top signoff-checks signoff-flat signoff-eco

signoff-lane: $(LANE_VIEWS)/views.stamp
	signoff run signoff/bwca_lane.toml $(SIGNOFF_ARGS)

signoff-top: signoff-lane $(TOP_RESULTS)/6_final.gds
	signoff run signoff/bwca.toml $(SIGNOFF_ARGS)

# The project's checks of the routed levels read the flow's databases.
signoff-checks: $(LANE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	$(MAKE) check-xreset check-slvt check-outline check-scan-shift test-checks CHECK_STAGE=6_final
	$(MAKE) check-floorplan test-floorplan-check

# Flat timing and its test read the netlists and parasitics that the two
# sign-off runs write, so they wait for the top's run (under make -j they
# had started beside it and found no top netlist).
signoff-flat: signoff-top
	$(MAKE) check-flat-timing check-idle-power test-checks2

early: $(LANE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_3_place_gp.odb
	signoff run signoff/bwca_lane.toml --early $(LANE_RESULTS)/3_place.odb
	signoff run signoff/bwca.toml --early $(TOP_RESULTS)/3_3_place_gp.odb

# Project checks beyond sign-off, with their own targets
-include scripts/checks.mk
-include scripts/checks2.mk

# The kit-update ECO of both levels
-include eco/eco.mk

# Hand-off views of both levels
-include scripts/views.mk

# ---------------------------------------------------------------- pictures
# Each level's latest layout as a small PNG for the run records, for
# example make pictures TOP_PICTURE_STAGE=5_1_grt before the top is routed.
# The top has three: placement density with the lanes drawn from their own
# database, clock arrival at every sink, and global-route congestion.
PYTHON_EXE        ?= python3
LANE_PICTURE_STAGE ?= 6_final
TOP_PICTURE_STAGE  ?= 6_final
LANE_PICTURE_FACTS := build/bwca_lane/picture_facts.txt
TOP_PICTURE_FACTS  := build/bwca/picture_facts.txt
TOP_PICTURES       := runs/bwca.png runs/bwca_clocks.png runs/bwca_congestion.png

pictures: runs/bwca_lane.png $(TOP_PICTURES)

runs/bwca_lane.png: $(LANE_RESULTS)/$(LANE_PICTURE_STAGE).odb scripts/layout_def.tcl scripts/layout_picture.py
	PICTURE_DB=$< PICTURE_DEF=build/bwca_lane/picture.def openroad -no_init -exit scripts/layout_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/bwca_lane/picture.def $@ 240 680

$(LANE_PICTURE_FACTS): $(LANE_RESULTS)/$(LANE_PICTURE_STAGE).odb scripts/layout_facts.tcl
	PICTURE_DB=$< PICTURE_FACTS=$@ openroad -no_init -no_splash -exit scripts/layout_facts.tcl

# The top's facts are read in its own ORFS environment, whose slow corner
# with the lanes' slow views gives the clock arrivals. A stage without its
# own SPEF is timed on wires estimated from placement.
$(TOP_PICTURE_FACTS): $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb $(LANE_TIMING) scripts/layout_facts.tcl
	$(TOP) CORNERS=slow PICTURE_TIMING=1 PICTURE_DB=$(abspath $<) \
	  PICTURE_SDC=$(abspath $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).sdc) \
	  PICTURE_SPEF=$(abspath $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).spef) \
	  PICTURE_FACTS=$(abspath $@) RUN_SCRIPT=scripts/layout_facts.tcl RUN_LOG_NAME_STEM=layout_facts $(RUN)

$(TOP_PICTURES) &: $(TOP_PICTURE_FACTS) $(LANE_PICTURE_FACTS) scripts/layout_maps.py
	$(PYTHON_EXE) scripts/layout_maps.py $(TOP_PICTURE_FACTS) --lane $(LANE_PICTURE_FACTS) \
	  --placement runs/bwca.png --clocks runs/bwca_clocks.png --congestion runs/bwca_congestion.png \
	  --run "$(TOP_PICTURE_STAGE), commit $$(git rev-parse --short HEAD), $$(date -u +%F)"

# ---------------------------------------------------------------- CI
# The testbench checks run beside the flow. The lane's views come from its
# placement, so CI stops short of the lane's clock tree and route.
ci: export LANE_VIEW_STAGE = 3_place
ci: export NUM_CORES = 4
ci:
	$(MAKE) -j3 signoff-quick lane-abstract top-synth
	$(MAKE) top-global-place
	$(MAKE) check-lane-flow check-flow
	$(MAKE) early
	$(MAKE) test-floorplan-check check-floorplan test-clock-groups

clean:
	rm -rf build/bwca_lane build/bwca

# ---------------------------------------------------------------- slew ECO
# Drivers that the top's last sign-off run finds over the slew limit take
# the faster threshold of the same cell on the routed database, which moves
# no cell and no wire; the final stages then run again. Run it after
# make signoff-top, and sign off again.
TOP_SIGNOFF := build/signoff/bwca

top-slew-eco:
	grep -h VIOLATED $(TOP_SIGNOFF)/timing/*/*/max_slew.rpt | awk '{print $$1}' | sort -u > build/bwca/slew_pins.txt
	test -s build/bwca/slew_pins.txt
	$(TOP) SLEW_PINS=$(abspath build/bwca/slew_pins.txt) RUN_SCRIPT=flow/common/slew_swap.tcl RUN_LOG_NAME_STEM=5_4_slew_swap $(RUN)
	$(TOP) do-finish do-gds

.PHONY: top-slew-eco

# ---------------------------------------------------------------- closing round
# One more repair round on the final routed database (5_route.odb, filled):
# clock_plan.tcl brings the registers of both levels into a 68 ps window at
# SS by stage changes in the top's tree (the flat skew limit is 80 ps); the
# nets of the pins that the last sign-off run finds over the slew limit are
# split behind buffers; repair_design now sees the design's transition
# limit on the lanes' inputs; setup and hold are repaired with 10 ps to
# spare, and only the touched nets and their neighbours' are routed again.
# The round's first run left all of its 883 router markers (after 10
# passes) in the 8 um below lane 0's pin field, where its repair had put
# 224 BUFx16f repeaters and 88 hold buffers; the new and resized cells now
# keep out of a band 8 um deep at each lane's pin edge, over the pins' span
# and 22 um beyond (ECO_PIN_KEEPOUT), with a site of room on each side.
# Slew is repaired with 15% to spare, since the routed wires read up to
# 256 ps over the limit after that run. Hold keeps 10 ps: 14 ps asked for
# 2,260 hold buffers at 2,720 endpoints (228 at 10 ps), and the few that
# the routed wires take back are left to a fix-up pass (TOP_CLOSING_FIX). The round runs
# at 12 threads, and the router stops after iteration 14.
# Run it after make signoff-top, and sign off again.
TOP_CLOSING := NUM_CORES=12 ECO_SKEW_WINDOW=68 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=15 HOLD_ECO_MARGIN=10 \
               ECO_PIN_KEEPOUT=8 ECO_PIN_KEEPOUT_MARGIN=22 ECO_PIN_KEEPOUT_MASTERS=bwca_lane ECO_NEW_PADDING=1 \
               ECO_REROUTE_ALL=0 DETAILED_ROUTE_END_ITERATION=14

top-closing-round:
	grep -h VIOLATED $(TOP_SIGNOFF)/timing/*/*/max_slew.rpt | awk '{print $$1}' | sort -u > build/bwca/split_pins.txt || true
	$(TOP) $(TOP_CLOSING) ECO_SPLIT_PINS=$(abspath build/bwca/split_pins.txt) ECO_INPUT=5_route ECO_OUTPUT=5_2_route \
	  RUN_SCRIPT=flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_closing $(RUN)
	$(TOP) ECO_CLEAN_PASSES=0 ECO_OUTPUT=5_2_route RUN_SCRIPT=flow/common/route_finish.tcl RUN_LOG_NAME_STEM=5_4_closing_finish $(RUN)
	$(TOP) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP) do-finish do-gds

.PHONY: top-closing-round

