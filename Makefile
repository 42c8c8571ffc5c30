# ============================================================================
# Makefile : flow runs, project checks and CI of Algieba-BWCA
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

# Each ORFS run uses this many threads. CI runs the two levels side by side.
NUM_CORES    := 3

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
TOP           = $(ORFS) DESIGN_CONFIG=flow/bwca/config.mk WORK_HOME=build/bwca

LANE_RESULTS := build/bwca_lane/results/asap7/bwca_lane/base
TOP_RESULTS  := build/bwca/results/asap7/bwca/base
LANE_VIEWS   := build/bwca_lane/views

RTL          := $(sort $(wildcard rtl/*.sv))

# What each stage reads besides the stage before it
SYNTH_INPUTS := $(RTL) flow/common/synth.tcl flow/common/bwca_clock_gate_icg.v flow/common/settings.mk
PLAN_INPUTS  := flow/common/scan.tcl flow/common/setup.tcl
PLACE_INPUTS := flow/common/place.tcl flow/common/repair_placed.tcl flow/common/supplies.tcl

.PHONY: all lane top lane-steps top-steps lane-synth lane-floorplan lane-place lane-abstract \
        top-synth top-floorplan top-global-place top-place \
        check-flow check-lane-flow check-floorplan test-floorplan-check early signoff-quick ci clean

all: top-place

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

$(LANE_RESULTS)/1_2_yosys.v: $(SYNTH_INPUTS) flow/bwca_lane/config.mk flow/sdc/bwca_lane_flow.sdc flow/sdc/bwca_lane_func.sdc
	$(LANE) $(LANE_RESULTS)/clock_period.txt
	$(LANE) do-yosys-canonicalize do-yosys

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_2_yosys.v $(PLAN_INPUTS) $(wildcard flow/bwca_lane/*.tcl)
	$(LANE) do-1_synth do-floorplan

lane-place: $(LANE_RESULTS)/3_place.odb

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(LANE) do-place

# Views of the placed lane for the top, written one corner a session so
# that each view keeps its own clock-to-output.
lane-abstract: $(LANE_VIEWS)/bwca_lane.lef

$(LANE_VIEWS)/bwca_lane.lef: $(LANE_RESULTS)/3_place.odb flow/common/abstract.tcl
	mkdir -p $(LANE_VIEWS)
	$(LANE) CORNERS=slow VIEW_DIR=$(LANE_VIEWS) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	$(LANE) CORNERS=fast VIEW_DIR=$(LANE_VIEWS) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	$(LANE) CORNERS=typical VIEW_DIR=$(LANE_VIEWS) RUN_SCRIPT=flow/common/abstract.tcl $(RUN)
	cp $(LANE_RESULTS)/scan_chains.txt $(LANE_VIEWS)/bwca_lane_scan.txt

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

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top: top-place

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

# ---------------------------------------------------------------- sign-off
signoff-quick:
	signoff run signoff/bwca_lane.toml --only lock,design,bench
	signoff run signoff/bwca.toml --only lock,design,bench

early: $(LANE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_3_place_gp.odb
	signoff run signoff/bwca_lane.toml --early $(LANE_RESULTS)/3_place.odb
	signoff run signoff/bwca.toml --early $(TOP_RESULTS)/3_3_place_gp.odb

# Project checks beyond sign-off, with their own targets
-include scripts/checks.mk

# ---------------------------------------------------------------- CI
ci:
	$(MAKE) signoff-quick
	$(MAKE) -j2 lane-abstract top-synth
	$(MAKE) top-global-place
	$(MAKE) check-lane-flow check-flow
	$(MAKE) early
	$(MAKE) test-floorplan-check check-floorplan

clean:
	rm -rf build/bwca_lane build/bwca
